// ---------------------------------------------------------------------------
// egress_walker.sv
// Flush queue and frame chain walker
// ---------------------------------------------------------------------------

module egress_walker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  queue_push,
  input  logic [7:0]  queue_first_head,
  input  logic [7:0]  queue_first_tail,
  input  logic        queue_first_merged,
  input  logic [7:0]  queue_second_head,
  input  logic [14:0] queue_pay_len,
  input  logic [15:0] queue_pay_sum,
  input  logic [31:0] queue_ack,
  input  logic [15:0] queue_window,
  input  logic        queue_psh,
  output logic        patch_room,

  output logic [7:0]  record_id,
  input  logic [4:0]  record_start_page,
  input  logic [4:0]  record_start_pair,
  input  logic [11:0] record_end_m1,
  input  logic [6:0]  record_pay_offset,
  input  logic [1:0]  record_port,
  input  logic [7:0]  record_next,
  input  logic        record_next_merged,

  output logic        queue_link_valid,
  output logic [7:0]  queue_link_prev,
  output logic [7:0]  queue_link_next,
  output logic        queue_link_merged,
  output logic        queue_join_valid,
  output logic [7:0]  queue_join_prev,
  output logic [7:0]  queue_join_next,
  output logic        free_valid,
  output logic [7:0]  free_record,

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
  output logic [49:0] plan_data
);

  localparam int PATCH_SIZE = 16;

  // ===========================================================================
  // Datagram queue
  // ===========================================================================

  // Flushed datagrams form one list through the records' next field. A
  // datagram pushed is linked behind the last record queued, unless the
  // walker has taken every queued record, in which case it starts the walk.
  // The link is never written into a record already taken, because that
  // record may be allocated again.
  logic       position_valid;
  logic [7:0] position;
  logic       position_merged;
  logic [7:0] queue_tail;
  logic       push;
  logic       produce;
  logic       taking_tail;
  logic [7:0] pushed_last;

  assign push        = queue_push != 2'd0;
  assign taking_tail = produce & (position == queue_tail);
  assign pushed_last = (queue_push == 2'd2) ? queue_second_head : queue_first_tail;

  assign queue_link_valid = push & position_valid & !taking_tail;
  assign queue_link_prev  = queue_tail;
  assign queue_link_next   = queue_first_head;
  assign queue_link_merged = queue_first_merged;
  assign queue_join_valid  = queue_push == 2'd2;
  assign queue_join_prev   = queue_first_tail;
  assign queue_join_next   = queue_second_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid  <= 1'b0;
      position        <= 8'd0;
      position_merged <= 1'b0;
      queue_tail      <= 8'd0;
    end else begin
      if (push) begin
        queue_tail <= pushed_last;
      end
      if (produce & !taking_tail) begin
        position        <= record_next;
        position_merged <= record_next_merged;
      end else if ((produce | !position_valid) & push) begin
        position_valid  <= 1'b1;
        position        <= queue_first_head;
        position_merged <= queue_first_merged;
      end else if (produce) begin
        position_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Patch queue
  // ===========================================================================

  // Header fields of merged datagrams, in queue order. A chain is pushed
  // merged only while room for one more is shown, which leaves one entry for
  // a push already on its way.
  typedef struct packed {
    logic [7:0]  tail;
    logic [14:0] pay_len;
    logic [15:0] pay_sum;
    logic [31:0] ack;
    logic [15:0] window;
    logic        psh;
  } patch_entry_t;

  patch_entry_t patch_slot [PATCH_SIZE];
  patch_entry_t patch_head;
  logic [3:0]   patch_write_slot;
  logic [3:0]   patch_read_slot;
  logic [4:0]   patch_count;
  logic         patch_store;
  logic         patch_take;

  assign patch_store = push & queue_first_merged;
  assign patch_head  = patch_slot[patch_read_slot];

  always_ff @(posedge clk) begin
    if (patch_store) begin
      patch_slot[patch_write_slot] <= '{tail: queue_first_tail, pay_len: queue_pay_len, pay_sum: queue_pay_sum,
                                        ack: queue_ack, window: queue_window, psh: queue_psh};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_write_slot <= '0;
      patch_read_slot  <= '0;
      patch_count      <= '0;
      patch_room       <= 1'b0;
    end else begin
      if (patch_store) begin
        patch_write_slot <= patch_write_slot + 4'd1;
      end
      if (patch_take) begin
        patch_read_slot <= patch_read_slot + 4'd1;
      end
      patch_count <= patch_count + {4'd0, patch_store} - {4'd0, patch_take};
      patch_room  <= (patch_count + {4'd0, patch_store} - {4'd0, patch_take}) <= 5'(PATCH_SIZE - 2);
    end
  end

  // ===========================================================================
  // Chain walk
  // ===========================================================================

  // One record per cycle. A record marked as a merged head starts a
  // datagram that runs to the tail in the head patch entry. Every other
  // record is a datagram of its own.
  logic       in_merged;
  logic [7:0] merged_tail;
  logic [7:0] frame_count;
  logic [1:0] datagram_port;
  logic [1:0] plan_count;
  logic       first_frame;
  logic       merged_now;
  logic       last_frame;
  logic [7:0] frames_now;
  logic [1:0] port_now;
  logic       fetch_valid;
  logic       fetch_patch;

  assign record_id   = position;
  assign first_frame = !in_merged;
  assign merged_now  = in_merged | position_merged;
  assign last_frame  = in_merged ? (position == merged_tail) : !position_merged;
  assign frames_now  = in_merged ? frame_count + 8'd1 : 8'd1;
  assign port_now    = in_merged ? datagram_port : record_port;

  // The plan queue has three entries, one of them for the frame in the
  // fetch register. A merged datagram waits while the patch entry is taken.
  assign produce = position_valid &
                   ({1'b0, plan_count} + {2'd0, fetch_valid} != 3'd3) &
                   !(first_frame & position_merged & (patch_full | fetch_patch));

  assign patch_take  = produce & first_frame & position_merged;
  assign free_valid  = produce;
  assign free_record = position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_merged     <= 1'b0;
      merged_tail   <= 8'd0;
      frame_count   <= 8'd0;
      datagram_port <= 2'd0;
    end else if (produce) begin
      in_merged     <= merged_now & !last_frame;
      frame_count   <= frames_now;
      datagram_port <= port_now;
      if (first_frame) begin
        merged_tail <= patch_head.tail;
      end
    end
  end

  // ===========================================================================
  // Fetch register
  // ===========================================================================

  logic [4:0]  fetch_start_page;
  logic [4:0]  fetch_start_pair;
  logic [11:0] fetch_end_m1;
  logic [6:0]  fetch_pay_offset;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_merged;
  logic [1:0]  fetch_port;
  logic [7:0]  fetch_frames;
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
      fetch_patch <= patch_take;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      fetch_start_page <= record_start_page;
      fetch_start_pair <= record_start_pair;
      fetch_end_m1     <= record_end_m1;
      fetch_pay_offset <= record_pay_offset;
      fetch_first      <= first_frame;
      fetch_last       <= last_frame;
      fetch_merged     <= merged_now;
      fetch_port       <= port_now;
      fetch_frames     <= frames_now;
    end
    if (patch_take) begin
      fetch_pay_len <= patch_head.pay_len;
      fetch_pay_sum <= patch_head.pay_sum;
      fetch_ack     <= patch_head.ack;
      fetch_window  <= patch_head.window;
      fetch_psh     <= patch_head.psh;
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
    logic [4:0] first_pip;
    logic       start_pair;
    logic [5:0] start_byte;
    logic [5:0] end_pair;
    logic [6:0] first_count;
    logic [6:0] last_count;
    logic       first;
    logic       last;
    logic       merged;
    logic [1:0] port;
    logic [7:0] frames;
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
    plan_new.first_page  = fetch_start_page;
    plan_new.first_pip   = fetch_start_pair;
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
    assert (!(produce & first_frame & position_merged & (patch_count == 5'd0)))
      else $error("egress_walker: merged head without a patch entry");
    assert (!(patch_store & (patch_count == 5'(PATCH_SIZE)) & !patch_take))
      else $error("egress_walker: patch queue overflow");
    assert (!(produce & first_frame & position_merged & (patch_head.tail == position)))
      else $error("egress_walker: merged datagram of one frame");
    assert (!(in_merged & (frame_count == 8'hff)))
      else $error("egress_walker: merged datagram longer than its records");
  end

endmodule
