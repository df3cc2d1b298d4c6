// ---------------------------------------------------------------------------
// output_buffer.sv
// Buffer cell wrapper for lane outputs
// ---------------------------------------------------------------------------

module output_buffer (
  input  logic a,
  output logic y
);

  BUFx4_ASAP7_75t_L u_buf (
    .A (a),
    .Y (y)
  );

endmodule
