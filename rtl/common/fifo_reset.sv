// ---------------------------------------------------------------------------
// fifo_reset.sv
// Joint reset for both sides of a crossing
// ---------------------------------------------------------------------------

module fifo_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  output logic rst_a_out_n,
  output logic rst_b_out_n
);

  logic rst_both_n;

  assign rst_both_n = rst_a_n & rst_b_n;

  sync_reset u_sync_a (
    .clk       (clk_a),
    .rst_n_in  (rst_both_n),
    .rst_n_out (rst_a_out_n)
  );

  sync_reset u_sync_b (
    .clk       (clk_b),
    .rst_n_in  (rst_both_n),
    .rst_n_out (rst_b_out_n)
  );

endmodule
