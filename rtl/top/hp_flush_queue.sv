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
  output logic [2:0] count,

  output logic       out_valid,
  input  logic       out_ready,
  output flush_t     out_entry
);

  localparam int SIZE = FLUSH_QUEUE_SIZE;

  flush_t     entry [SIZE];
  logic       pop;
  logic [2:0] base;

  assign out_valid = (count != 3'd0);
  assign out_entry = entry[0];
  assign pop       = out_valid & out_ready;
  assign base      = count - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= base + {1'b0, push_count};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIZE; i++) begin
      if (push_count != 2'd0 && base == 3'(i)) begin
        entry[i] <= push_first;
      end else if (push_count == 2'd2 && base + 3'd1 == 3'(i)) begin
        entry[i] <= push_second;
      end else if (pop && i < SIZE - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (32'(count) + 32'(push_count) - 32'(pop) <= SIZE) else $error("flush queue overflow");
  end

endmodule
