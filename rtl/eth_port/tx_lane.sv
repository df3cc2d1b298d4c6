// ---------------------------------------------------------------------------
// tx_lane.sv
// Transmit lane FIFO, launch registers and forwarded clock
// ---------------------------------------------------------------------------

module tx_lane #(
  parameter int LANE_FIFO_DEPTH = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fifo_write,
  input  logic [35:0] fifo_data,
  output logic        fifo_full,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        fifo_empty,
  input  logic        launch_pop,

  output logic [35:0] tx_data,
  output logic        tx_fclk
);

  localparam logic [35:0] IDLE_WORD = {4'b1111, {4{8'h07}}};

  logic [35:0] head_word;
  logic [35:0] launch;
  logic        clock_inverted;

  // ===========================================================================
  // Clock crossing
  // ===========================================================================

  gray_fifo #(
    .WIDTH (36),
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_data),
    .wr_full  (fifo_full),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_en    (launch_pop),
    .rd_data  (head_word),
    .rd_empty (fifo_empty)
  );

  // ===========================================================================
  // Launch
  // ===========================================================================

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      launch <= IDLE_WORD;
    end else if (launch_pop) begin
      launch <= head_word;
    end else begin
      launch <= IDLE_WORD;
    end
  end

  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : g_data_buf
    output_buffer u_data_buf (
      .a (launch[bit_index]),
      .y (tx_data[bit_index])
    );
  end

  // Forwarded clock
  // The inverter takes the launch registers' leaf clock, so its falling
  // output edge follows their clock-to-output delay at every corner.
  clock_inverter u_clock_inv (
    .clk   (tx_clk),
    .clk_n (clock_inverted)
  );

  output_buffer u_clock_buf (
    .a (clock_inverted),
    .y (tx_fclk)
  );

endmodule
