// ---------------------------------------------------------------------------
// apb_regs.sv
// APB slave and its crossing to the core
// ---------------------------------------------------------------------------

module apb_regs (
  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic apb_rst_n;
  logic link_core_rst_n;

  // The crossing's pclk reset is also read as data, to end an access that
  // the core can no longer answer.
  /* verilator lint_off SYNCASYNCNET */
  logic link_pclk_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  sync_reset u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // Either reset clears both sides of the crossing
  fifo_reset u_link_reset (
    .clk_a       (pclk),
    .clk_b       (core_clk),
    .rst_a_n     (presetn),
    .rst_b_n     (core_rst_n),
    .rst_a_out_n (link_pclk_rst_n),
    .rst_b_out_n (link_core_rst_n)
  );

  // ===========================================================================
  // Crossing
  // ===========================================================================

  logic        request;
  logic        link_busy;
  logic        link_done;
  logic [32:0] response;

  cdc_handshake #(
    .WIDTH      (43),
    .RESP_WIDTH (33)
  ) u_link (
    .src_clk       (pclk),
    .src_rst_n     (link_pclk_rst_n),
    .src_req       (request),
    .src_data      ({pwrite, paddr[11:2], pwdata}),
    .src_busy      (link_busy),
    .src_done      (link_done),
    .src_resp_data (response),
    .dst_clk       (core_clk),
    .dst_rst_n     (link_core_rst_n),
    .dst_valid     (reg_valid),
    .dst_data      ({reg_write, reg_addr, reg_wdata}),
    .dst_ack       (reg_ack),
    .dst_resp_data ({reg_error, reg_rdata})
  );

  // ===========================================================================
  // Transfer control
  // ===========================================================================

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // An access that finds the core in reset, or loses its crossing to a
  // reset, ends at once with an error.
  assign request = (state == IDLE) & psel & penable & link_pclk_rst_n & ~link_busy;
  assign pready  = state == RESPOND;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state   <= IDLE;
      prdata  <= '0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && penable && !link_pclk_rst_n) begin
            state   <= RESPOND;
            prdata  <= '0;
            pslverr <= 1'b1;
          end else if (request) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!link_pclk_rst_n) begin
            state   <= RESPOND;
            prdata  <= '0;
            pslverr <= 1'b1;
          end else if (link_done) begin
            state   <= RESPOND;
            prdata  <= response[31:0];
            pslverr <= response[32];
          end
        end
        default: begin
          state   <= IDLE;
          prdata  <= '0;
          pslverr <= 1'b0;
        end
      endcase
    end
  end

endmodule
