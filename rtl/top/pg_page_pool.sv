// ---------------------------------------------------------------------------
// pg_page_pool.sv
// Free page list, prefetch and reserve rule
// ---------------------------------------------------------------------------

module pg_page_pool (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  single_page,
  input  logic [3:0]  frame_open,
  input  logic [3:0]  take_page,
  output logic [3:0]  prefetch_valid,
  output logic [19:0] prefetch_page,
  output logic        start_allowed,

  input  logic [9:0]  free_valid,
  input  logic [49:0] free_page,

  output logic [5:0]  pages_free
);

  // ===========================================================================
  // Pool state
  // ===========================================================================

  // free_count counts the bitmap and the prefetched pages, which hold no
  // frame yet. Pages taken by frame starts are subtracted one cycle late,
  // because a start is known only late in its cycle, and taken_number holds
  // the pages taken in the previous cycle until then. Freed pages enter the
  // bitmap at once but the count one cycle late, for the same reason, and
  // freed_number holds them until then.
  logic [31:0] bitmap;
  logic [5:0]  free_count;
  logic [1:0]  rotate;

  logic [31:0] free_mask;
  logic [3:0]  free_number;
  logic [3:0]  freed_number;
  logic [2:0]  take_number;
  logic [2:0]  taken_number;

  always_comb begin
    free_mask   = '0;
    free_number = '0;
    for (int i = 0; i < 10; i++) begin
      if (free_valid[i]) begin
        free_mask[free_page[5*i +: 5]] = 1'b1;
      end
      free_number = free_number + {3'd0, free_valid[i]};
    end
  end

  always_comb begin
    take_number = '0;
    for (int p = 0; p < 4; p++) begin
      take_number = take_number + {2'd0, take_page[p]};
    end
  end

  // ===========================================================================
  // Prefetch allocator
  // ===========================================================================

  // Every empty register is refilled in the next cycle while the bitmap
  // holds pages for it. A port between frames can start again two cycles
  // after a take in its frame's last beat, so all four may need a page at
  // once. The picks are the two lowest free pages and the two highest, each
  // pair found from the bitmap at once, so that a common cycle with one or
  // two empty registers takes the lowest pages as before.
  logic [3:0]  empty;
  logic [1:0]  class_of [4];
  logic [3:0]  order    [4];
  logic [1:0]  rank     [4];
  logic [2:0]  empty_number;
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

  // Ports between frames come first, then ports whose frame holds one page,
  // then the rest, each group in the rotating order
  assign empty = ~prefetch_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (!frame_open[p]) begin
        class_of[p] = 2'd0;
      end else if (single_page[p]) begin
        class_of[p] = 2'd1;
      end else begin
        class_of[p] = 2'd2;
      end
      order[p] = {class_of[p], p[1:0] - rotate};
    end
  end

  always_comb begin
    empty_number = '0;
    for (int p = 0; p < 4; p++) begin
      empty_number = empty_number + {2'd0, empty[p]};
      rank[p] = '0;
      for (int q = 0; q < 4; q++) begin
        if (empty[q] & (order[q] < order[p])) begin
          rank[p] = rank[p] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick_used[i] = pick_valid[i] & (empty_number > 3'(i));
    end
  end

  // Reset hands pages 0 to 3 to the ports, so a frame can start in the first
  // cycle after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap         <= 32'hffff_fff0;
      free_count     <= 6'd32;
      taken_number   <= 3'd0;
      freed_number   <= 4'd0;
      rotate         <= 2'd0;
      prefetch_valid <= 4'hf;
      prefetch_page  <= {5'd3, 5'd2, 5'd1, 5'd0};
    end else begin
      rotate       <= rotate + 2'd1;
      bitmap       <= (bitmap & ~({32{pick_used[0]}} & pick_mask[0]) & ~({32{pick_used[1]}} & pick_mask[1]) &
                       ~({32{pick_used[2]}} & pick_mask[2]) & ~({32{pick_used[3]}} & pick_mask[3])) | free_mask;
      free_count   <= free_count - {3'd0, taken_number} + {2'd0, freed_number};
      taken_number <= take_number;
      freed_number <= free_number;
      for (int p = 0; p < 4; p++) begin
        if (empty[p] & pick_valid[rank[p]]) begin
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

  // Every port may still take two pages between frames and one in a frame
  // that holds one page. Starts are allowed while the free pages cover all of
  // these, so any set of ports may start in the same cycle and every frame
  // started still finds its second page. A port whose frame holds two pages
  // takes no more, but the page in its prefetch register is counted free and
  // no other port can have it, so it counts that page. With all ports
  // between frames the reserve is eight pages. The rule uses the exact
  // count, and so does pages_free, so that page pressure starts a cycle
  // sooner.
  logic [3:0] reserve;

  always_comb begin
    reserve = '0;
    for (int p = 0; p < 4; p++) begin
      if (!frame_open[p]) begin
        reserve = reserve + 4'd2;
      end else if (single_page[p]) begin
        reserve = reserve + 4'd1;
      end else begin
        reserve = reserve + {3'd0, prefetch_valid[p]};
      end
    end
  end

  assign start_allowed = free_count + {2'd0, freed_number} >= {2'd0, reserve} + {3'd0, taken_number};
  assign pages_free    = free_count + {2'd0, freed_number} - {3'd0, taken_number};

  // Ownership checks. A page is in the bitmap, in one prefetch register or
  // held by a frame, and free_count is the number of pages not held.
  logic [31:0] prefetch_mask;
  logic [5:0]  unheld_count;

  always_comb begin
    prefetch_mask = '0;
    unheld_count     = '0;
    for (int p = 0; p < 4; p++) begin
      if (prefetch_valid[p]) begin
        prefetch_mask[prefetch_page[5*p +: 5]] = 1'b1;
      end
      unheld_count = unheld_count + {5'd0, prefetch_valid[p]};
    end
    for (int i = 0; i < 32; i++) begin
      unheld_count = unheld_count + {5'd0, bitmap[i]};
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert (free_count + {2'd0, freed_number} == unheld_count + {3'd0, taken_number})
      else $error("pg_page_pool: free count differs from the pages not held");
    assert ((prefetch_mask & bitmap) == 32'd0)
      else $error("pg_page_pool: prefetched page still in the bitmap");
    assert ((free_mask & (bitmap | prefetch_mask)) == 32'd0)
      else $error("pg_page_pool: page freed twice");
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        assert (!((q > p) & prefetch_valid[p] & prefetch_valid[q] &
                  (prefetch_page[5*p +: 5] == prefetch_page[5*q +: 5])))
          else $error("pg_page_pool: one page prefetched by two ports");
      end
    end
    assert ((take_page & ~prefetch_valid) == 4'd0)
      else $error("pg_page_pool: take without a prefetched page");
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; j < 10; j++) begin
        assert (!((j > i) & free_valid[i] & free_valid[j] & (free_page[5*i +: 5] == free_page[5*j +: 5])))
          else $error("pg_page_pool: one page freed by two sources");
      end
    end
  end

endmodule
