// ---------------------------------------------------------------------------
// pg_page_pool.sv
// Free pages, hold counts, prefetch and reserve
// ---------------------------------------------------------------------------

module pg_page_pool (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  page_need,
  input  logic [3:0]  port_holding,
  input  logic [3:0]  port_in_frame,
  input  logic [19:0] port_page,
  input  logic [3:0]  take_page,
  output logic [3:0]  prefetch_valid,
  output logic [19:0] prefetch_page,
  output logic        start_allowed,

  input  logic [3:0]  release_valid,
  input  logic [19:0] release_page,
  input  logic [3:0]  hold_valid,
  input  logic [19:0] hold_page,
  input  logic [3:0]  link_valid,
  input  logic [19:0] link_page,
  input  logic [11:0] drop_valid,
  input  logic [59:0] drop_page,
  input  logic [1:0]  read_drop_valid,
  input  logic [9:0]  read_drop_page,

  input  logic [4:0]  link_read_first,
  output logic [4:0]  link_next_first,
  input  logic [4:0]  link_read_second,
  output logic [4:0]  link_next_second,

  output logic [5:0]  pages_free
);

  // ===========================================================================
  // Hold counts
  // ===========================================================================

  // A page taken from a prefetch register starts at two, its port's hold and
  // the frame that takes it. A frame started inside the port's page adds
  // one. Every drop removes one, and a page whose count reaches zero returns
  // to the bitmap in the next cycle.
  logic [31:0] bitmap;
  logic [5:0]  hold_count [32];
  logic [4:0]  page_link  [32];
  logic [31:0] taken_mask;
  logic [31:0] freed_mask;

  // The ports' takes, holds and releases reach the counts a cycle late,
  // from registers, since a start is known only late in its cycle. A late
  // hold or take never lets a page go early, because until then the page is
  // held by its port or was not free.
  logic [3:0]  take_q;
  logic [19:0] take_page_q;
  logic [3:0]  release_q;
  logic [19:0] release_page_q;
  logic [3:0]  hold_q;
  logic [19:0] hold_page_q;
  logic [3:0]  link_q;
  logic [19:0] link_page_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q    <= '0;
      release_q <= '0;
      hold_q    <= '0;
      link_q    <= '0;
    end else begin
      take_q    <= take_page;
      release_q <= release_valid;
      hold_q    <= hold_valid;
      link_q    <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_page_q    <= prefetch_page;
    release_page_q <= release_page;
    hold_page_q    <= hold_page;
    link_page_q    <= link_page;
  end

  always_comb begin
    taken_mask = '0;
    for (int p = 0; p < 4; p++) begin
      if (take_q[p]) begin
        taken_mask[take_page_q[5*p +: 5]] = 1'b1;
      end
    end
  end

  // Each page's additions and drops of a cycle are summed into registers,
  // and the count takes them in the next cycle, so that neither the sums nor
  // the count's carry chain meet the bitmap in one cycle. Every event waits
  // the same cycle, and a take adds two to a count of zero.
  logic [3:0] drop_number [32];
  logic [2:0] add_number  [32];
  logic [3:0] drop_q      [32];
  logic [2:0] add_q       [32];
  logic [5:0] count_next  [32];
  logic [31:0] pending_mask;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      drop_number[i] = '0;
      add_number[i]  = taken_mask[i] ? 3'd2 : 3'd0;
      for (int p = 0; p < 4; p++) begin
        if (release_q[p] && release_page_q[5*p +: 5] == 5'(i)) begin
          drop_number[i] = drop_number[i] + 4'd1;
        end
        if (hold_q[p] && hold_page_q[5*p +: 5] == 5'(i)) begin
          add_number[i] = add_number[i] + 3'd1;
        end
      end
      for (int d = 0; d < 12; d++) begin
        if (drop_valid[d] && drop_page[5*d +: 5] == 5'(i)) begin
          drop_number[i] = drop_number[i] + 4'd1;
        end
      end
      for (int d = 0; d < 2; d++) begin
        if (read_drop_valid[d] && read_drop_page[5*d +: 5] == 5'(i)) begin
          drop_number[i] = drop_number[i] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_mask <= '0;
      for (int i = 0; i < 32; i++) begin
        drop_q[i] <= '0;
        add_q[i]  <= '0;
      end
    end else begin
      pending_mask <= taken_mask;
      for (int i = 0; i < 32; i++) begin
        drop_q[i] <= drop_number[i];
        add_q[i]  <= add_number[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count_next[i] = hold_count[i] + {3'd0, add_q[i]} - {2'd0, drop_q[i]};
      freed_mask[i] = (hold_count[i] != 6'd0) && (count_next[i] == 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        hold_count[i] <= 6'd0;
      end
    end else begin
      for (int i = 0; i < 32; i++) begin
        hold_count[i] <= count_next[i];
      end
    end
  end

  // Page links, written as a frame crosses into the prefetched page
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (link_q[p]) begin
        page_link[link_page_q[5*p +: 5]] <= take_page_q[5*p +: 5];
      end
    end
  end

  assign link_next_first  = page_link[link_read_first];
  assign link_next_second = page_link[link_read_second];

  // ===========================================================================
  // Prefetch allocator
  // ===========================================================================

  // Empty registers are refilled in the next cycle from the two lowest free
  // pages and the two highest, each pair found from the bitmap at once.
  // Ports inside a frame that may still take a page come first, then ports
  // between frames, then ports whose frame may take no more, each group in
  // the rotating order. A port between frames is served only from the pages
  // that the frames in progress cannot still need, and a port that may take
  // no more only from the pages above the reserve, so a page counted for a
  // frame in progress never goes to another port's register.
  logic [1:0]  rotate;
  logic [3:0]  empty;
  logic [1:0]  class_of [4];
  logic [3:0]  order    [4];
  logic [1:0]  rank     [4];
  logic [2:0]  inside_number;
  logic [2:0]  between_number;
  logic [3:0]  grant;
  logic [31:0] lowest_first;
  logic [31:0] lowest_second;
  logic [31:0] highest_first;
  logic [31:0] highest_second;
  logic [31:0] above_first;
  logic [31:0] below_first;
  logic [4:0]  pick_page  [4];
  logic [31:0] pick_mask  [4];
  logic [3:0]  pick_valid;
  logic [3:0]  pick_used;
  logic [5:0]  free_number;
  logic [3:0]  reserve;
  logic [3:0]  inside_reserve;

  function automatic logic [31:0] lowest_one(input logic [31:0] bits);
    lowest_one = bits & (~bits + 32'd1);
  endfunction

  function automatic logic [31:0] reversed(input logic [31:0] bits);
    for (int i = 0; i < 32; i++) begin
      reversed[i] = bits[31 - i];
    end
  endfunction

  function automatic logic [4:0] page_of(input logic [31:0] one_hot);
    page_of = '0;
    for (int i = 0; i < 32; i++) begin
      if (one_hot[i]) begin
        page_of = page_of | i[4:0];
      end
    end
  endfunction

  assign lowest_first   = lowest_one(bitmap);
  assign above_first    = bitmap & ~lowest_first;
  assign lowest_second  = lowest_one(above_first);
  assign highest_first  = reversed(lowest_one(reversed(bitmap)));
  assign below_first    = bitmap & ~highest_first;
  assign highest_second = reversed(lowest_one(reversed(below_first)));

  assign pick_mask[0]  = lowest_first;
  assign pick_mask[1]  = lowest_second;
  assign pick_mask[2]  = highest_first;
  assign pick_mask[3]  = highest_second;
  assign pick_valid[0] = bitmap != 32'd0;
  assign pick_valid[1] = above_first != 32'd0;
  assign pick_valid[2] = (above_first & ~lowest_second) != 32'd0;
  assign pick_valid[3] = (above_first & ~lowest_second & ~highest_first) != 32'd0;

  for (genvar i = 0; i < 4; i++) begin : g_pick
    assign pick_page[i] = page_of(pick_mask[i]);
  end

  // Class 0 is a port inside a frame that may still take a page, 1 a port
  // between frames and 2 a port whose frame may take no more
  assign empty = ~prefetch_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (!port_in_frame[p]) begin
        class_of[p] = 2'd1;
      end else if (page_need[2*p +: 2] == 2'd0) begin
        class_of[p] = 2'd2;
      end else begin
        class_of[p] = 2'd0;
      end
      order[p] = {class_of[p], p[1:0] - rotate};
    end
  end

  always_comb begin
    inside_number  = '0;
    between_number = '0;
    for (int p = 0; p < 4; p++) begin
      inside_number  = inside_number + {2'd0, empty[p] & (class_of[p] == 2'd0)};
      between_number = between_number + {2'd0, empty[p] & (class_of[p] == 2'd1)};
      rank[p] = '0;
      for (int q = 0; q < 4; q++) begin
        if (empty[q] & (order[q] < order[p])) begin
          rank[p] = rank[p] + 2'd1;
        end
      end
    end
  end

  // The pages that the frames in progress cannot still need are the free
  // count less the pages those frames may take and less every other page in
  // a prefetch register. The ports between frames take them in rank order.
  // A port that may take no more takes a page only while the free count,
  // less the reserve, still exceeds its place after the ports between
  // frames. Refills of the ports ahead in a group leave both differences as
  // they find them, so each port is judged against the counts of the cycle.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (class_of[p])
        2'd0:    grant[p] = 1'b1;
        2'd1:    grant[p] = 7'(free_number) + 7'(inside_number) > 7'(inside_reserve) + 7'(rank[p]);
        default: grant[p] = 7'(free_number) + 7'(inside_number) + 7'(between_number) >
                            7'(reserve) + 7'(rank[p]);
      endcase
      grant[p] = grant[p] & empty[p] & pick_valid[rank[p]];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick_used[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        pick_used[i] = pick_used[i] | (grant[p] & (rank[p] == 2'(i)));
      end
    end
  end

  // Reset hands pages 0 to 3 to the ports, so a frame can start in the first
  // cycle after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap         <= 32'hffff_fff0;
      rotate         <= 2'd0;
      prefetch_valid <= 4'hf;
      prefetch_page  <= {5'd3, 5'd2, 5'd1, 5'd0};
    end else begin
      rotate <= rotate + 2'd1;
      bitmap <= (bitmap & ~({32{pick_used[0]}} & pick_mask[0]) & ~({32{pick_used[1]}} & pick_mask[1]) &
                 ~({32{pick_used[2]}} & pick_mask[2]) & ~({32{pick_used[3]}} & pick_mask[3])) | freed_mask;
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          prefetch_valid[p]       <= 1'b1;
          prefetch_page[5*p +: 5] <= pick_page[rank[p]];
        end else if (take_page[p]) begin
          prefetch_valid[p] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Reserve
  // ===========================================================================

  // Free pages are the bitmap and the prefetched pages. A start is allowed
  // while they cover every page the ports may still take, two for a port
  // between frames, the starting ports included. A port that may take no
  // more keeps the page in its prefetch register from the others, so that
  // page counts too. Ports starting in one cycle are judged against one
  // count. The allocator's count for the ports between frames differs only
  // in that it counts a page in a register for those ports, not two.
  logic [5:0] freed_number;
  logic [2:0] take_number;

  always_comb begin
    freed_number   = '0;
    take_number    = '0;
    reserve        = '0;
    inside_reserve = '0;
    for (int i = 0; i < 32; i++) begin
      freed_number = freed_number + {5'd0, freed_mask[i]};
    end
    for (int p = 0; p < 4; p++) begin
      take_number = take_number + {2'd0, take_page[p]};
      if (page_need[2*p +: 2] != 2'd0) begin
        reserve = reserve + {2'd0, page_need[2*p +: 2]};
      end else begin
        reserve = reserve + {3'd0, prefetch_valid[p]};
      end
      if (port_in_frame[p] && page_need[2*p +: 2] != 2'd0) begin
        inside_reserve = inside_reserve + {2'd0, page_need[2*p +: 2]};
      end else begin
        inside_reserve = inside_reserve + {3'd0, prefetch_valid[p]};
      end
    end
  end

  // Freed pages are counted a cycle after they reach the bitmap, which can
  // only hold a start back
  logic [5:0] freed_number_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_number    <= 6'd32;
      freed_number_q <= 6'd0;
    end else begin
      free_number    <= free_number - {3'd0, take_number} + freed_number_q;
      freed_number_q <= freed_number;
    end
  end

  assign start_allowed = free_number >= {2'd0, reserve};

  // A port's page that holds no frame counts as free in pages_free, so that
  // an idle store reads every page free
  logic [5:0] idle_number;

  always_comb begin
    idle_number = '0;
    for (int p = 0; p < 4; p++) begin
      if (port_holding[p] && hold_count[port_page[5*p +: 5]] == 6'd1) begin
        idle_number = idle_number + 6'd1;
      end
    end
  end

  assign pages_free = free_number + idle_number;

  // ===========================================================================
  // Ownership checks
  // ===========================================================================

  // A page is in the bitmap, in one prefetch register, or held with a
  // nonzero count.
  logic [31:0] prefetch_mask;
  logic [31:0] held_mask;

  always_comb begin
    prefetch_mask = '0;
    for (int p = 0; p < 4; p++) begin
      if (prefetch_valid[p]) begin
        prefetch_mask[prefetch_page[5*p +: 5]] = 1'b1;
      end
    end
    for (int i = 0; i < 32; i++) begin
      held_mask[i] = hold_count[i] != 6'd0;
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert ((prefetch_mask & bitmap) == 32'd0)
      else $error("pg_page_pool: prefetched page still in the bitmap");
    assert ((held_mask & (bitmap | prefetch_mask)) == 32'd0)
      else $error("pg_page_pool: held page also free");
    assert ((held_mask | taken_mask | pending_mask | bitmap | prefetch_mask) == 32'hffff_ffff)
      else $error("pg_page_pool: page neither free nor held");
    assert (32'(free_number) + 32'(freed_number_q) == $countones(bitmap) + $countones(prefetch_valid))
      else $error("pg_page_pool: free count differs from the bitmap and prefetch registers");
    for (int i = 0; i < 32; i++) begin
      assert (!({1'b0, hold_count[i]} + {4'd0, add_q[i]} < {3'd0, drop_q[i]}))
        else $error("pg_page_pool: hold count of page %0d below zero", i);
      assert (!(!held_mask[i] && !pending_mask[i] && (add_q[i] != 3'd0 || drop_q[i] != 4'd0)))
        else $error("pg_page_pool: hold or drop of free page %0d", i);
      assert (!(!held_mask[i] && !taken_mask[i] && !pending_mask[i] && (add_number[i] != 3'd0 ||
                                                                       drop_number[i] != 4'd0)))
        else $error("pg_page_pool: hold or drop of free page %0d", i);
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        assert (!((q > p) & prefetch_valid[p] & prefetch_valid[q] &
                  (prefetch_page[5*p +: 5] == prefetch_page[5*q +: 5])))
          else $error("pg_page_pool: one page prefetched by two ports");
      end
    end
    assert (7'(free_number) + 7'(freed_number_q) >= 7'(inside_reserve))
      else $error("pg_page_pool: free pages below the pages that frames in progress may take");
    for (int p = 0; p < 4; p++) begin
      assert (!(empty[p] & (class_of[p] == 2'd0) & !grant[p]))
        else $error("pg_page_pool: no page for the register of a frame in progress");
    end
    assert ((take_page & ~prefetch_valid) == 4'd0)
      else $error("pg_page_pool: take without a prefetched page");
    assert ((link_valid & ~take_page) == 4'd0)
      else $error("pg_page_pool: page link without a take");
  end

endmodule
