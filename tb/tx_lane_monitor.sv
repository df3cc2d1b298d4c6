// ---------------------------------------------------------------------------
// tx_lane_monitor.sv
// Transmit lane monitor of one port
// ---------------------------------------------------------------------------

module tx_lane_monitor #(
  parameter int PORT = 0
) (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        fclk_0,
  input  logic        fclk_1,
  input  logic        fclk_2,
  input  logic        fclk_3,
  input  logic [35:0] data_0,
  input  logic [35:0] data_1,
  input  logic [35:0] data_2,
  input  logic [35:0] data_3
);

  import ref_model_pkg::*;
  import tb_pkg::*;

  real reset_time;

  initial begin
    reset_time = 0.0;
  end

  // A word sampled in the very step that asserts the reset may still be the old one
  always @(negedge tx_rst_n) begin
    reset_time = $realtime;
  end

  // Data launched on the rising transmit clock is sampled on the rising forwarded clock,
  // which must fall on the transmit clock's falling edge.
  task automatic sample(int lane, logic [35:0] word);
    if (tx_checkers[PORT] == null || !tx_checkers[PORT].enabled) begin
      return;
    end
    if (tx_clk !== 1'b0) begin
      tx_checkers[PORT].fail($sformatf("port %0d tx_fclk_%0d rose while tx_clk was high", PORT, lane));
    end
    if (tx_rst_n !== 1'b1 && $realtime > reset_time && word !== {4'hF, {4{CODE_IDLE}}}) begin
      tx_checkers[PORT].fail($sformatf("port %0d lane %0d sent %09h during its transmit reset", PORT,
                                       lane, word));
    end
    tx_checkers[PORT].push_word(lane, word, $realtime);
  endtask

  always @(posedge fclk_0) sample(0, data_0);
  always @(posedge fclk_1) sample(1, data_1);
  always @(posedge fclk_2) sample(2, data_2);
  always @(posedge fclk_3) sample(3, data_3);

endmodule
