// ---------------------------------------------------------------------------
// apb_master.sv
// APB3 master with abort on reset
// ---------------------------------------------------------------------------

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 400;

  int timeouts;
  int accesses;

  initial begin
    psel     = 1'b0;
    penable  = 1'b0;
    pwrite   = 1'b0;
    paddr    = '0;
    pwdata   = '0;
    timeouts = 0;
    accesses = 0;
  end

  // One transfer from the next rising pclk edge. An access cut by presetn returns aborted,
  // since the master is reset with the slave.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error, output bit aborted);
    int waited;
    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
      return;
    end
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= wdata;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        timeouts++;
        aborted = 1'b1;
        break;
      end
    end
    psel    <= 1'b0;
    penable <= 1'b0;
    accesses++;
  endtask

  // Master outputs go low as soon as presetn asserts
  always @(negedge presetn) begin
    psel    <= 1'b0;
    penable <= 1'b0;
  end

endmodule
