// ---------------------------------------------------------------------------
// fakeram7_256x32.v
// Behavioural model of the single-port 256x32 SRAM
// ---------------------------------------------------------------------------

module fakeram7_256x32 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [31:0]  wd_in,
  output reg  [31:0]  rd_out
);

  localparam BITS  = 32;
  localparam WORDS = 256;

  reg [BITS-1:0] mem [0:WORDS-1];

  integer i;

  // Read data is undefined in a write cycle and held while ce_in is low.
  // Unknown controls corrupt the read and, if a write may happen, every word.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {BITS{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        for (i = 0; i < WORDS; i = i + 1) begin
          mem[i] <= {BITS{1'bx}};
        end
      end
    end
  end

endmodule
