// ---------------------------------------------------------------------------
// seg_rotate.sv
// Payload rotator and byte masks of the window buffers
// ---------------------------------------------------------------------------

module seg_rotate (
  input  logic [511:0] in_data,
  input  logic [3:0]   shift,
  output logic [511:0] out_data,

  // Frame bytes of the operation, turned back by whole quarters
  input  logic [5:0]   offset,
  input  logic [6:0]   range_end,
  input  logic [1:0]   quarter,
  output logic [63:0]  current_bytes,
  output logic [63:0]  carry_bytes
);

  // Byte i moves to byte (i + shift) mod 64, one mux level per shift bit.
  // Whole quarters of the turn are left to the window buffers.
  logic [4:0][511:0] level_data;

  assign level_data[0] = in_data;

  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int STEP = 1 << level;
    assign level_data[level+1] = shift[level]
                               ? {level_data[level][511-8*STEP:0], level_data[level][511:512-8*STEP]}
                               : level_data[level];
  end

  assign out_data = level_data[4];

  // ===========================================================================
  // Byte masks
  // ===========================================================================

  // Bytes up to the end of the current window, and bytes carried into the
  // next one, by frame offset modulo 64
  logic [63:0] current_frame;
  logic [63:0] carry_frame;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      current_frame[byte_index] = (6'(byte_index) >= offset) & (7'(byte_index) < range_end);
      carry_frame[byte_index]   = 7'(byte_index) + 7'd64 < range_end;
    end
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      current_bytes[byte_index] = current_frame[6'(byte_index + 16*int'(quarter))];
      carry_bytes[byte_index]   = carry_frame[6'(byte_index + 16*int'(quarter))];
    end
  end

endmodule
