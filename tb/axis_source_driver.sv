// ---------------------------------------------------------------------------
// axis_source_driver.sv
// AXI4-Stream master for datagrams toward Ethernet
// ---------------------------------------------------------------------------

module axis_source_driver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tready,
  output logic         tvalid,
  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic         tlast,
  output logic [1:0]   tdest
);

  import ref_model_pkg::*;
  import tb_pkg::*;

  bit         holding;
  bit         enabled;
  int         datagrams_accepted;
  int         reset_accepts;
  longint     beats_accepted;
  int         ready_wait;
  int         longest_wait;

  initial begin
    tvalid             = 1'b0;
    tdata              = '0;
    tkeep              = '0;
    tlast              = 1'b0;
    tdest              = 2'd0;
    holding            = 1'b0;
    enabled            = 1'b0;
    datagrams_accepted = 0;
    reset_accepts      = 0;
    beats_accepted     = 0;
    ready_wait         = 0;
    longest_wait       = 0;
  end

  always @(posedge clk) begin
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    bit [1:0]   dest;

    // No transfer while the core is in reset, and the beat held then is dropped
    if (rst_n !== 1'b1) begin
      if (enabled && tready === 1'b1) begin
        reset_accepts++;
      end
      holding = 1'b0;
      tvalid <= 1'b0;
    end else begin
      if (holding && tready === 1'b1) begin
        holding = 1'b0;
        beats_accepted++;
        if (tlast) begin
          datagrams_accepted++;
        end
        ready_wait = 0;
      end else if (holding) begin
        ready_wait++;
        if (ready_wait > longest_wait) begin
          longest_wait = ready_wait;
        end
      end
      if (!holding && enabled && source != null && source.next_beat(data, keep, last, dest)) begin
        holding = 1'b1;
        tdata <= data;
        tkeep <= keep;
        tlast <= last;
        tdest <= dest;
      end
      tvalid <= holding;
    end
  end

endmodule
