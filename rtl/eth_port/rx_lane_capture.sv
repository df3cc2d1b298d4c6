// ---------------------------------------------------------------------------
// rx_lane_capture.sv
// Capture registers of one receive lane
// ---------------------------------------------------------------------------

module rx_lane_capture (
  input  logic        clk,
  input  logic [35:0] data_in,
  output logic [35:0] data_out
);

  // No reset, so that the first word written after the lane FIFO leaves
  // reset is a received word. A reset value here would put a control word
  // into the lane that the PCS never sent, and could fake a start in step.
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
