// ---------------------------------------------------------------------------
// rx_lane_driver.sv
// Receive lane driver of one port
// ---------------------------------------------------------------------------

module rx_lane_driver #(
  parameter int PORT = 0
) (
  input  logic        fclk_0,
  input  logic        fclk_1,
  input  logic        fclk_2,
  input  logic        fclk_3,
  output logic [35:0] data_0,
  output logic [35:0] data_1,
  output logic [35:0] data_2,
  output logic [35:0] data_3
);

  import ref_model_pkg::*;
  import tb_pkg::*;

  localparam bit [35:0] IDLE_WORD = {4'hF, {4{CODE_IDLE}}};

  initial begin
    data_0 = IDLE_WORD;
    data_1 = IDLE_WORD;
    data_2 = IDLE_WORD;
    data_3 = IDLE_WORD;
  end

  // Words change on the falling edge, half a period from the capture edge
  always @(negedge fclk_0) begin
    if (rx_streams[PORT] != null) begin
      data_0 <= rx_streams[PORT].lane_word_at(0, $realtime);
    end
  end

  always @(negedge fclk_1) begin
    if (rx_streams[PORT] != null) begin
      data_1 <= rx_streams[PORT].lane_word_at(1, $realtime);
    end
  end

  always @(negedge fclk_2) begin
    if (rx_streams[PORT] != null) begin
      data_2 <= rx_streams[PORT].lane_word_at(2, $realtime);
    end
  end

  always @(negedge fclk_3) begin
    if (rx_streams[PORT] != null) begin
      data_3 <= rx_streams[PORT].lane_word_at(3, $realtime);
    end
  end

endmodule
