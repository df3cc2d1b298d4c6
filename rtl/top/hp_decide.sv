// ---------------------------------------------------------------------------
// hp_decide.sv
// S3 merge decision and new flow state
// ---------------------------------------------------------------------------

module hp_decide
  import hp_pkg::*;
(
  input  logic        op_valid,
  input  logic [1:0]  kind,
  input  logic        keyed,
  input  logic [31:0] tag,
  input  logic [7:0]  record,
  input  logic        mergeable,
  input  logic [31:0] ack,
  input  logic [15:0] window,
  input  logic        psh,
  input  logic [11:0] pay_len,
  input  logic [15:0] pay_sum,
  input  logic [31:0] end_seq,
  input  logic        tag_read,
  input  flow_t       flow_kept,
  input  flow_t       flow_bypass,
  input  logic        take_bypass,
  input  logic        tag_equal,
  input  logic        seq_equal,
  input  logic        store_short,
  input  logic        tag_room,
  input  logic        slot_room,
  output flow_t       flow_out,
  output action_t     action
);

  flow_t        flow_in;
  logic         frame_op;
  logic         resident;
  logic         hit;
  logic [14:0]  length_sum;
  logic         fits;
  logic [15:0]  sum_next;
  merge_state_t appended;
  merge_state_t started;

  assign flow_in  = take_bypass ? flow_bypass : flow_kept;
  assign frame_op = (kind == KIND_FRAME);
  assign resident = flow_in.valid;
  assign hit      = resident && tag_equal;

  // -------------------------------------------------------------------------
  // Payload length and sum of the chain with this frame
  // -------------------------------------------------------------------------
  // Both are formed from each of the two states and selected afterwards,
  // which keeps the state select out of the bypass loop's adders.
  function automatic logic [14:0] chain_length(input merge_state_t state, input logic [11:0] frame_len);
    return {1'b0, state.pay_len_m1} + {3'b000, frame_len};
  endfunction

  // An odd chain length puts this frame's first byte in the low half of a
  // word, so its sum is byte-swapped before the add. The end-around carry
  // selects between two parallel adds.
  function automatic logic [15:0] chain_sum(input merge_state_t state, input logic [15:0] frame_sum);
    logic [15:0] addend;
    logic [16:0] plain;
    logic [15:0] plus_one;
    addend   = state.pay_len_m1[0] ? frame_sum : {frame_sum[7:0], frame_sum[15:8]};
    plain    = {1'b0, state.pay_sum} + {1'b0, addend};
    plus_one = 16'(({state.pay_sum, 1'b1} + {addend, 1'b1}) >> 1);
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  assign length_sum = take_bypass ? chain_length(flow_bypass.state, pay_len) : chain_length(flow_kept.state, pay_len);
  assign fits       = !length_sum[14];
  assign sum_next   = take_bypass ? chain_sum(flow_bypass.state, pay_sum) : chain_sum(flow_kept.state, pay_sum);

  // -------------------------------------------------------------------------
  // Candidate states
  // -------------------------------------------------------------------------
  always_comb begin
    appended            = flow_in.state;
    appended.tail       = record;
    appended.pay_len_m1 = length_sum[13:0];
    appended.pay_sum    = sum_next;
    appended.next_seq   = end_seq;
    appended.ack        = ack;
    appended.window     = window;
    appended.psh        = psh;
  end

  always_comb begin
    started            = '0;
    started.head       = record;
    started.tail       = record;
    started.pay_len_m1 = 14'(pay_len - 12'd1);
    started.pay_sum    = pay_sum;
    started.next_seq   = end_seq;
    started.ack        = ack;
    started.window     = window;
    started.psh        = psh;
  end

  // -------------------------------------------------------------------------
  // Decision
  // -------------------------------------------------------------------------
  always_comb begin
    action = '0;
    if (op_valid) begin
      if (!frame_op) begin
        if (resident && flow_in.state.head == record) begin
          action.retire = 1'b1;
          action.cause  = (kind == KIND_PRESSURE) ? CAUSE_PRESSURE : CAUSE_TIMEOUT;
        end
      end else if (!keyed) begin
        action.own = 1'b1;
      end else if (!mergeable) begin
        action.own = 1'b1;
        if (hit) begin
          action.retire = 1'b1;
          action.cause  = CAUSE_NONMERGE;
        end
      end else if (hit) begin
        if (!seq_equal) begin
          action.restart = 1'b1;
          action.cause   = CAUSE_GAP;
        end else if (!fits) begin
          action.restart = 1'b1;
          action.cause   = CAUSE_SIZE;
        end else begin
          action.append = 1'b1;
        end
      end else if (resident || tag_read || store_short || !tag_room || !slot_room) begin
        // A frame that read the tag table may not write it as well, and a
        // new flow must find room for its tag in the write buffer and for
        // its chain in the slot table when it leaves S5
        action.own = 1'b1;
      end else begin
        action.install = 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Result record
  // -------------------------------------------------------------------------
  always_comb begin
    flow_out = flow_in;
    if (action.append) begin
      flow_out.state = appended;
    end else if (action.install || action.restart) begin
      flow_out.valid = 1'b1;
      flow_out.tag   = tag;
      flow_out.state = started;
    end else if (action.retire) begin
      flow_out.valid = 1'b0;
    end
  end

endmodule
