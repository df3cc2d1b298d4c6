// ---------------------------------------------------------------------------
// hp_valid_bits.sv
// Valid bit of each flow table entry
// ---------------------------------------------------------------------------

module hp_valid_bits (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] read_index,
  output logic       read_valid,

  input  logic       write_enable,
  input  logic [7:0] write_index,
  input  logic       write_valid
);

  logic [255:0] valid;

  assign read_valid = valid[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (write_enable) begin
      valid[write_index] <= write_valid;
    end
  end

endmodule
