// ---------------------------------------------------------------------------
// rx_path.sv
// Receive path from lane pins to the rxs bus
// ---------------------------------------------------------------------------

module rx_path #(
  parameter int LANE_FIFO_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_fclk_0,
  input  logic         rx_fclk_1,
  input  logic         rx_fclk_2,
  input  logic         rx_fclk_3,
  input  logic [35:0]  rx_data_0,
  input  logic [35:0]  rx_data_1,
  input  logic [35:0]  rx_data_2,
  input  logic [35:0]  rx_data_3,
  input  logic         rx_rst_n,

  output logic         rxs_valid,
  output logic [127:0] rxs_data,
  output logic [15:0]  rxs_keep,
  output logic         rxs_first,
  output logic         rxs_last,
  output logic         rxs_err,
  output logic         rxs_csum_ok,
  output logic         rxs_ipv4,
  output logic         rxs_tcp,
  output logic         rxs_mergeable,
  output logic [15:0]  rxs_ethertype,
  output logic [31:0]  rxs_saddr,
  output logic [31:0]  rxs_daddr,
  output logic [15:0]  rxs_sport,
  output logic [15:0]  rxs_dport,
  output logic [31:0]  rxs_seq,
  output logic [31:0]  rxs_ack,
  output logic [15:0]  rxs_window,
  output logic [7:0]   rxs_tcp_flags,
  output logic [6:0]   rxs_pay_offset,
  output logic [11:0]  rxs_pay_len,
  output logic [15:0]  rxs_pay_sum,
  output logic [11:0]  rxs_net_len,
  output logic [11:0]  rxs_len,

  output logic         stat_rx_frame,
  output logic         stat_rx_error,
  output logic         stat_rx_csum_error,
  output logic         stat_rx_aligned
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_n;
  logic receive_reset_n;
  logic rx_active;

  sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  // The parser stays out of the receive reset so that it can close a frame
  // in flight. It sees that reset through this synchronizer, asserted and
  // released on clock edges. The deskew and the read side of the lane FIFOs
  // take their reset from it too, so that the deskew's column flags change
  // only on clock edges under the parser. Words that the read side takes
  // from a write side already in reset reach the parser after rx_active has
  // fallen, and it ignores them.
  sync_bit u_rx_active (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (rx_active)
  );

  assign receive_reset_n = rx_active;

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [3:0]       lane_clk;
  logic [3:0][35:0] lane_pins;
  logic [3:0]       lane_empty;
  logic [3:0][35:0] lane_word;
  logic [3:0]       lane_read;

  assign lane_clk  = {rx_fclk_3, rx_fclk_2, rx_fclk_1, rx_fclk_0};
  assign lane_pins = {rx_data_3, rx_data_2, rx_data_1, rx_data_0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        write_reset_n;
    logic [35:0] captured;
    logic        full;

    sync_reset u_write_reset (
      .clk       (lane_clk[lane]),
      .rst_n_in  (rx_rst_n & core_rst_n),
      .rst_n_out (write_reset_n)
    );

    rx_lane_capture u_capture (
      .clk      (lane_clk[lane]),
      .data_in  (lane_pins[lane]),
      .data_out (captured)
    );

    // Written in every lane cycle. A word that finds the FIFO full is lost,
    // so an overflow fails the assertion. It is judged only outside reset.
    // A two-state simulation that starts with the reset already low clears
    // the pointers only at the first lane edge, and full is random before.
    always_ff @(posedge lane_clk[lane]) begin
      if (rx_rst_n & core_rst_n & write_reset_n) begin
        assert (!full) else $error("rx_path: lane %0d FIFO overflow", lane);
      end
    end

    gray_fifo #(
      .WIDTH (36),
      .DEPTH (LANE_FIFO_DEPTH)
    ) u_fifo (
      .wr_clk   (lane_clk[lane]),
      .wr_rst_n (write_reset_n),
      .wr_en    (1'b1),
      .wr_data  (captured),
      .wr_full  (full),
      .rd_clk   (core_clk),
      .rd_rst_n (receive_reset_n),
      .rd_en    (lane_read[lane]),
      .rd_data  (lane_word[lane]),
      .rd_empty (lane_empty[lane])
    );
  end

  // ===========================================================================
  // Deskew and parser
  // ===========================================================================

  logic         col_valid;
  logic         col_start;
  logic         col_cut;
  logic [127:0] col_data;
  logic [15:0]  col_ctrl;

  rx_deskew u_deskew (
    .clk        (core_clk),
    .rst_n      (receive_reset_n),
    .lane_empty (lane_empty),
    .lane_data  (lane_word),
    .lane_read  (lane_read),
    .col_valid  (col_valid),
    .col_start  (col_start),
    .col_cut    (col_cut),
    .col_data   (col_data),
    .col_ctrl   (col_ctrl),
    .aligned    (stat_rx_aligned)
  );

  rx_parser u_parser (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .rx_active          (rx_active),
    .col_valid          (col_valid),
    .col_start          (col_start),
    .col_cut            (col_cut),
    .col_data           (col_data),
    .col_ctrl           (col_ctrl),
    .rxs_valid          (rxs_valid),
    .rxs_data           (rxs_data),
    .rxs_keep           (rxs_keep),
    .rxs_first          (rxs_first),
    .rxs_last           (rxs_last),
    .rxs_err            (rxs_err),
    .rxs_csum_ok        (rxs_csum_ok),
    .rxs_ipv4           (rxs_ipv4),
    .rxs_tcp            (rxs_tcp),
    .rxs_mergeable      (rxs_mergeable),
    .rxs_ethertype      (rxs_ethertype),
    .rxs_saddr          (rxs_saddr),
    .rxs_daddr          (rxs_daddr),
    .rxs_sport          (rxs_sport),
    .rxs_dport          (rxs_dport),
    .rxs_seq            (rxs_seq),
    .rxs_ack            (rxs_ack),
    .rxs_window         (rxs_window),
    .rxs_tcp_flags      (rxs_tcp_flags),
    .rxs_pay_offset     (rxs_pay_offset),
    .rxs_pay_len        (rxs_pay_len),
    .rxs_pay_sum        (rxs_pay_sum),
    .rxs_net_len        (rxs_net_len),
    .rxs_len            (rxs_len),
    .stat_rx_frame      (stat_rx_frame),
    .stat_rx_error      (stat_rx_error),
    .stat_rx_csum_error (stat_rx_csum_error)
  );

endmodule
