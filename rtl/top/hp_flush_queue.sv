// ---------------------------------------------------------------------------
// hp_flush_queue.sv
// Flush queue taking two entries per cycle
// ---------------------------------------------------------------------------

module hp_flush_queue
  import hp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] push_count,
  input  flush_t     push_first,
  input  flush_t     push_second,

  output logic       out_valid,
  input  logic       out_ready,
  output flush_t     out_entry
);

  localparam int SIZE        = FLUSH_QUEUE_SIZE;
  localparam int PATCH_SIZE  = PATCH_QUEUE_SIZE;
  localparam int COUNT_BITS  = $clog2(SIZE + 1);
  localparam int PATCH_BITS  = $clog2(PATCH_SIZE + 1);

  // ===========================================================================
  // Datagram and patch entries
  // ===========================================================================

  // Every datagram takes a short entry. Only a merged one also takes a patch
  // entry with the fields that its header is rewritten with, so most of the
  // queue stays narrow. The patch queue keeps the order of the merged
  // entries, and the first of them is always the oldest merged datagram.
  typedef struct packed {
    logic [4:0] head;
    logic [4:0] frames;
    logic       merged;
    logic [1:0] port;
  } datagram_t;

  typedef struct packed {
    logic [14:0] pay_len;
    logic [15:0] pay_sum;
    logic [31:0] ack;
    logic [15:0] window;
    logic        psh;
  } patch_t;

  function automatic datagram_t datagram_of(input flush_t entry);
    return '{head: entry.head, frames: entry.frames, merged: entry.merged, port: entry.port};
  endfunction

  function automatic patch_t patch_of(input flush_t entry);
    return '{pay_len: entry.pay_len, pay_sum: entry.pay_sum, ack: entry.ack, window: entry.window,
             psh: entry.psh};
  endfunction

  datagram_t             entry       [SIZE];
  patch_t                patch_entry [PATCH_SIZE];
  logic [COUNT_BITS-1:0] count;
  logic [PATCH_BITS-1:0] patch_count;
  logic                  pop;
  logic                  patch_pop;
  logic [COUNT_BITS-1:0] base;
  logic [PATCH_BITS-1:0] patch_base;
  logic                  patch_push;

  // Only the first of two entries pushed together can be merged
  assign out_valid  = (count != '0);
  assign pop        = out_valid & out_ready;
  assign patch_pop  = pop & entry[0].merged;
  assign patch_push = (push_count != 2'd0) & push_first.merged;
  assign base       = count - COUNT_BITS'(pop);
  assign patch_base = patch_count - PATCH_BITS'(patch_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= '0;
      patch_count <= '0;
    end else begin
      count       <= base + COUNT_BITS'(push_count);
      patch_count <= patch_base + PATCH_BITS'(patch_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIZE; i++) begin
      if (push_count != 2'd0 && base == COUNT_BITS'(i)) begin
        entry[i] <= datagram_of(push_first);
      end else if (push_count == 2'd2 && base + COUNT_BITS'(1) == COUNT_BITS'(i)) begin
        entry[i] <= datagram_of(push_second);
      end else if (pop && i < SIZE - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
    for (int i = 0; i < PATCH_SIZE; i++) begin
      if (patch_push && patch_base == PATCH_BITS'(i)) begin
        patch_entry[i] <= patch_of(push_first);
      end else if (patch_pop && i < PATCH_SIZE - 1) begin
        patch_entry[i] <= patch_entry[i + 1];
      end
    end
  end

  always_comb begin
    out_entry         = '0;
    out_entry.head    = entry[0].head;
    out_entry.frames  = entry[0].frames;
    out_entry.merged  = entry[0].merged;
    out_entry.port    = entry[0].port;
    out_entry.pay_len = patch_entry[0].pay_len;
    out_entry.pay_sum = patch_entry[0].pay_sum;
    out_entry.ack     = patch_entry[0].ack;
    out_entry.window  = patch_entry[0].window;
    out_entry.psh     = patch_entry[0].psh;
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert (32'(count) + 32'(push_count) - 32'(pop) <= SIZE) else $error("flush queue overflow");
    assert (32'(patch_count) + 32'(patch_push) - 32'(patch_pop) <= PATCH_SIZE)
      else $error("flush patch queue overflow");
    assert (!(push_count == 2'd2 && push_second.merged)) else $error("second flush entry merged");
    assert (!(out_valid && entry[0].merged && patch_count == '0)) else $error("merged entry without patch");
  end

endmodule
