// ---------------------------------------------------------------------------
// seg_rotate.sv
// Payload rotator to frame byte positions
// ---------------------------------------------------------------------------

module seg_rotate (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         stall,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_mask,
  input  logic [5:0]   in_shift,

  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_mask
);

  // Byte i moves to byte (i + shift) mod 64, one mux level per shift bit
  logic [6:0][511:0] data_level;
  logic [6:0][63:0]  mask_level;

  assign data_level[0] = in_data;
  assign mask_level[0] = in_mask;

  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int STEP = 1 << level;
    assign data_level[level+1] = in_shift[level]
                               ? {data_level[level][511-8*STEP:0], data_level[level][511:512-8*STEP]}
                               : data_level[level];
    assign mask_level[level+1] = in_shift[level]
                               ? {mask_level[level][63-STEP:0], mask_level[level][63:64-STEP]}
                               : mask_level[level];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      out_data <= data_level[6];
      out_mask <= mask_level[6];
    end
  end

endmodule
