// ---------------------------------------------------------------------------
// egress_walker.sv
// Flush queue and frame chain walker
// ---------------------------------------------------------------------------

module egress_walker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        flush_valid,
  output logic        flush_ready,
  input  logic [4:0]  flush_head,
  input  logic [4:0]  flush_frames,
  input  logic        flush_merged,
  input  logic [14:0] flush_pay_len,
  input  logic [15:0] flush_pay_sum,
  input  logic [31:0] flush_ack,
  input  logic [15:0] flush_window,
  input  logic        flush_psh,
  input  logic [1:0]  flush_port,

  output logic [4:0]  record_page,
  input  logic [11:0] record_end_m1,
  input  logic [6:0]  record_pay_offset,
  input  logic [4:0]  record_second_page,
  input  logic        record_two_pages,
  input  logic [4:0]  record_next,

  input  logic        patch_full,
  output logic        patch_push,
  output logic [6:0]  patch_pay_offset,
  output logic [14:0] patch_pay_len,
  output logic [15:0] patch_pay_sum,
  output logic [31:0] patch_ack,
  output logic [15:0] patch_window,
  output logic        patch_psh,

  output logic        plan_valid,
  input  logic        plan_pop,
  output logic [47:0] plan_data
);

  // ===========================================================================
  // Flush queue
  // ===========================================================================

  typedef struct packed {
    logic [4:0]  head;
    logic [4:0]  frames;
    logic        merged;
    logic [14:0] pay_len;
    logic [15:0] pay_sum;
    logic [31:0] ack;
    logic [15:0] window;
    logic        psh;
    logic [1:0]  port;
  } flush_entry_t;

  flush_entry_t flush_slot [2];
  flush_entry_t flush;
  logic [1:0]   flush_count;
  logic         flush_write_slot;
  logic         flush_read_slot;
  logic         flush_pop;
  logic         flush_push;

  // flush_ready is low during reset and whenever the queue will be full.
  logic [1:0] flush_count_next;

  assign flush_push       = flush_valid & flush_ready;
  assign flush_count_next = flush_count + {1'b0, flush_push} - {1'b0, flush_pop};
  assign flush       = flush_slot[flush_read_slot];

  always_ff @(posedge clk) begin
    if (flush_push) begin
      flush_slot[flush_write_slot] <= {flush_head, flush_frames, flush_merged, flush_pay_len, flush_pay_sum,
                                       flush_ack, flush_window, flush_psh, flush_port};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count      <= 2'd0;
      flush_ready      <= 1'b0;
      flush_write_slot <= 1'b0;
      flush_read_slot  <= 1'b0;
    end else begin
      flush_count <= flush_count_next;
      flush_ready <= flush_count_next != 2'd2;
      if (flush_push) begin
        flush_write_slot <= !flush_write_slot;
      end
      if (flush_pop) begin
        flush_read_slot <= !flush_read_slot;
      end
    end
  end

  // ===========================================================================
  // Chain walk
  // ===========================================================================

  // One frame per cycle. The walker keeps the pointer to the next frame of
  // the chain, read from the record of the frame it has just taken, and
  // registers that record for the plan stage.
  logic       walking;
  logic [4:0] chain_page;
  logic [4:0] remaining;
  logic [1:0] plan_count;
  logic       produce;
  logic       first_frame;
  logic       last_frame;
  logic [4:0] frames_left;
  logic       fetch_valid;
  logic       fetch_patch;

  assign first_frame = !walking;
  assign frames_left = walking ? remaining : flush.frames;
  assign last_frame  = (frames_left == 5'd1) | !flush.merged;
  assign record_page = walking ? chain_page : flush.head;

  // The plan queue has three entries, one of them for the frame in the
  // fetch register. A merged datagram waits while the patch entry is taken.
  assign produce = (flush_count != 2'd0) &
                   ({1'b0, plan_count} + {2'd0, fetch_valid} != 3'd3) &
                   !(first_frame & flush.merged & (patch_full | fetch_patch));

  assign flush_pop = produce & last_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking    <= 1'b0;
      chain_page <= 5'd0;
      remaining  <= 5'd0;
    end else if (produce) begin
      walking    <= !last_frame;
      chain_page <= record_next;
      remaining  <= frames_left - 5'd1;
    end
  end

  // ===========================================================================
  // Fetch register
  // ===========================================================================

  logic [4:0]  fetch_page;
  logic [11:0] fetch_end_m1;
  logic [6:0]  fetch_pay_offset;
  logic [4:0]  fetch_second_page;
  logic        fetch_two_pages;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_merged;
  logic [1:0]  fetch_port;
  logic [4:0]  fetch_frames;
  logic [14:0] fetch_pay_len;
  logic [15:0] fetch_pay_sum;
  logic [31:0] fetch_ack;
  logic [15:0] fetch_window;
  logic        fetch_psh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_patch <= 1'b0;
    end else begin
      fetch_valid <= produce;
      fetch_patch <= produce & first_frame & flush.merged;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      fetch_page        <= record_page;
      fetch_end_m1      <= record_end_m1;
      fetch_pay_offset  <= record_pay_offset;
      fetch_second_page <= record_second_page;
      fetch_two_pages   <= record_two_pages;
      fetch_first       <= first_frame;
      fetch_last        <= last_frame;
      fetch_merged      <= flush.merged;
      fetch_port        <= flush.port;
      fetch_frames      <= flush.frames;
    end
    if (produce & first_frame & flush.merged) begin
      fetch_pay_len <= flush.pay_len;
      fetch_pay_sum <= flush.pay_sum;
      fetch_ack     <= flush.ack;
      fetch_window  <= flush.window;
      fetch_psh     <= flush.psh;
    end
  end

  assign patch_push       = fetch_patch;
  assign patch_pay_offset = fetch_pay_offset;
  assign patch_pay_len    = fetch_pay_len;
  assign patch_pay_sum    = fetch_pay_sum;
  assign patch_ack        = fetch_ack;
  assign patch_window     = fetch_window;
  assign patch_psh        = fetch_psh;

  // ===========================================================================
  // Frame plans
  // ===========================================================================

  // The first frame of a datagram is sent from stored byte 2, so that its
  // EtherType lands in the IPoIB header. Later frames of a chain give their
  // payload only.
  typedef struct packed {
    logic [4:0] first_page;
    logic [4:0] second_page;
    logic       two_pages;
    logic       start_pair;
    logic [5:0] start_byte;
    logic [5:0] end_pair;
    logic [6:0] first_count;
    logic [6:0] last_count;
    logic       first;
    logic       last;
    logic       merged;
    logic [1:0] port;
    logic [4:0] frames;
  } plan_t;

  plan_t      plan_new;
  plan_t      plan_slot [3];
  logic [2:0] plan_write_slot;
  logic [2:0] plan_read_slot;
  logic [6:0] start;
  logic       one_pair;
  logic [5:0] first_high;

  // Byte counts of the first and last pair are prepared here, so that the
  // read sequencer only selects them.
  assign start      = fetch_first ? 7'd2 : fetch_pay_offset;
  assign one_pair   = fetch_end_m1[11:6] == {5'd0, start[6]};
  assign first_high = one_pair ? fetch_end_m1[5:0] : 6'd63;

  always_comb begin
    plan_new             = '0;
    plan_new.first_page  = fetch_page;
    plan_new.second_page = fetch_second_page;
    plan_new.two_pages   = fetch_two_pages;
    plan_new.start_pair  = start[6];
    plan_new.start_byte  = start[5:0];
    plan_new.end_pair    = fetch_end_m1[11:6];
    plan_new.first_count = {1'b0, first_high} - {1'b0, start[5:0]} + 7'd1;
    plan_new.last_count  = {1'b0, fetch_end_m1[5:0]} + 7'd1;
    plan_new.first       = fetch_first;
    plan_new.last        = fetch_last;
    plan_new.merged      = fetch_merged;
    plan_new.port        = fetch_port;
    plan_new.frames      = fetch_frames;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (fetch_valid & plan_write_slot[e]) begin
        plan_slot[e] <= plan_new;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_count      <= 2'd0;
      plan_write_slot <= 3'b001;
      plan_read_slot  <= 3'b001;
    end else begin
      plan_count <= plan_count + {1'b0, fetch_valid} - {1'b0, plan_pop};
      if (fetch_valid) begin
        plan_write_slot <= {plan_write_slot[1:0], plan_write_slot[2]};
      end
      if (plan_pop) begin
        plan_read_slot <= {plan_read_slot[1:0], plan_read_slot[2]};
      end
    end
  end

  assign plan_valid = plan_count != 2'd0;

  always_comb begin
    plan_data = '0;
    for (int e = 0; e < 3; e++) begin
      plan_data = plan_data | ({$bits(plan_t){plan_read_slot[e]}} & plan_slot[e]);
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert (!(plan_pop & (plan_count == 2'd0)))
      else $error("egress_walker: plan queue underflow");
    assert (!(flush_count != 2'd0 & !walking & ((flush.frames == 5'd0) | (!flush.merged & (flush.frames != 5'd1)))))
      else $error("egress_walker: flush with a bad frame count");
  end

endmodule
