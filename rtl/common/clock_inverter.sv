// ---------------------------------------------------------------------------
// clock_inverter.sv
// Inverter cell wrapper for forwarded clocks
// ---------------------------------------------------------------------------

module clock_inverter (
  input  logic clk,
  output logic clk_n
);

  INVx2_ASAP7_75t_L u_inv (
    .A (clk),
    .Y (clk_n)
  );

endmodule
