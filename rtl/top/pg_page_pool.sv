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

  // One refill per cycle. A port whose frame holds one page and has no
  // prefetched page is served first, and the others only while none waits,
  // so the bitmap always holds a second page for every such frame.
  logic [3:0]  needy;
  logic [3:0]  candidates;
  logic [3:0]  rotated;
  logic [1:0]  pick_offset;
  logic        pick_any;
  logic [1:0]  target;
  logic [31:0] lowest;
  logic [4:0]  lowest_page;
  logic        allocate;

  assign needy      = single_page & ~prefetch_valid;
  assign candidates = (needy != 4'd0) ? needy : ~prefetch_valid;
  assign rotated    = (candidates >> rotate) | (candidates << (3'd4 - {1'b0, rotate}));

  always_comb begin
    pick_offset = 2'd0;
    pick_any    = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        pick_offset = i[1:0];
        pick_any    = 1'b1;
      end
    end
  end

  assign target   = pick_offset + rotate;
  assign lowest   = bitmap & (~bitmap + 32'd1);
  assign allocate = pick_any & (bitmap != 32'd0);

  always_comb begin
    lowest_page = '0;
    for (int i = 0; i < 32; i++) begin
      if (lowest[i]) begin
        lowest_page = lowest_page | i[4:0];
      end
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
      bitmap       <= (bitmap & ~(allocate ? lowest : 32'd0)) | free_mask;
      free_count   <= free_count - {3'd0, taken_number} + {2'd0, freed_number};
      taken_number <= take_number;
      freed_number <= free_number;
      for (int p = 0; p < 4; p++) begin
        if (allocate & (target == p[1:0])) begin
          prefetch_valid[p]       <= 1'b1;
          prefetch_page[5*p +: 5] <= lowest_page;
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
  // started still finds its second page. With all ports between frames the
  // reserve is eight pages. The rule uses the exact count, and so does
  // pages_free, so that page pressure starts a cycle sooner.
  logic [3:0] reserve;

  always_comb begin
    reserve = '0;
    for (int p = 0; p < 4; p++) begin
      reserve = reserve + (frame_open[p] ? {3'd0, single_page[p]} : 4'd2);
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
