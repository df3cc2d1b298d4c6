// ---------------------------------------------------------------------------
// fakeregfile_128x64.v
// Behavioural model of the two-port 128x64 register file
// ---------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  localparam BITS  = 64;
  localparam WORDS = 128;

  reg [BITS-1:0] mem [0:WORDS-1];

  integer i;

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < WORDS; i = i + 1) begin
        mem[i] <= {BITS{1'bx}};
      end
    end
  end

  // Read port
  // A read of the word written on the same edge is undefined. With both
  // clocks on one net, wclk is high when rclk rises.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wclk === 1'b1 && wen_in !== 1'b0 && (waddr_in == raddr_in || ^waddr_in === 1'bx)) begin
        rdata_out <= {BITS{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {BITS{1'bx}};
    end
  end

endmodule
