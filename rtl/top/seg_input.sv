// ---------------------------------------------------------------------------
// seg_input.sv
// Registered-ready input stage of s_axis
// ---------------------------------------------------------------------------

module seg_input (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,

  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [6:0]   head_length,
  output logic         head_last,
  output logic [1:0]   head_port,
  input  logic         head_pop
);

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   length;
    logic         last;
    logic [1:0]   port;
  } beat_t;

  // Bytes in the beat, counted from byte 0 since tkeep is contiguous
  logic [6:0] keep_length;

  always_comb begin
    keep_length = 7'd0;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (s_axis_tkeep[byte_index]) begin
        keep_length = 7'(byte_index + 1);
      end
    end
  end

  // ===========================================================================
  // Two-entry queue
  // ===========================================================================

  beat_t      queue [2];
  beat_t      incoming;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;

  assign incoming   = '{s_axis_tdata, s_axis_tlast ? keep_length : 7'd64, s_axis_tlast, s_axis_tdest};
  assign push       = s_axis_tvalid & s_axis_tready;
  assign head_valid = count != 2'd0;
  assign head_data   = queue[0].data;
  assign head_length = queue[0].length;
  assign head_last   = queue[0].last;
  assign head_port   = queue[0].port;

  always_comb begin
    count_next = count;
    if (push & ~head_pop) begin
      count_next = count + 2'd1;
    end else if (~push & head_pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count         <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      count         <= count_next;
      s_axis_tready <= count_next < 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_pop) begin
      queue[0] <= (count == 2'd2) ? queue[1] : incoming;
      queue[1] <= incoming;
    end else if (push) begin
      if (count == 2'd0) begin
        queue[0] <= incoming;
      end else begin
        queue[1] <= incoming;
      end
    end
  end

endmodule
