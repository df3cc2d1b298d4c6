// ---------------------------------------------------------------------------
// eth_port.sv
// Ethernet port partition
// ---------------------------------------------------------------------------

module eth_port #(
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

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_fclk_0,
  output logic         tx_fclk_1,
  output logic         tx_fclk_2,
  output logic         tx_fclk_3,
  output logic [35:0]  tx_data_0,
  output logic [35:0]  tx_data_1,
  output logic [35:0]  tx_data_2,
  output logic [35:0]  tx_data_3,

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

  input  logic         txs_valid,
  output logic         txs_ready,
  input  logic [127:0] txs_data,
  input  logic [15:0]  txs_keep,
  input  logic         txs_hdr,
  input  logic [7:0]   txs_index,
  input  logic         txs_last,
  input  logic [11:0]  txs_len,

  input  logic [47:0]  cfg_mac_da,
  input  logic [47:0]  cfg_mac_sa,

  output logic         stat_rx_frame,
  output logic         stat_rx_error,
  output logic         stat_rx_csum_error,
  output logic         stat_rx_aligned,
  output logic         stat_tx_frame,

  // Scan inputs are connected when the chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ===========================================================================
  // Receive path
  // ===========================================================================

  rx_path #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_rx_path (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_fclk_0          (rx_fclk_0),
    .rx_fclk_1          (rx_fclk_1),
    .rx_fclk_2          (rx_fclk_2),
    .rx_fclk_3          (rx_fclk_3),
    .rx_data_0          (rx_data_0),
    .rx_data_1          (rx_data_1),
    .rx_data_2          (rx_data_2),
    .rx_data_3          (rx_data_3),
    .rx_rst_n           (rx_rst_n),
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
    .stat_rx_csum_error (stat_rx_csum_error),
    .stat_rx_aligned    (stat_rx_aligned)
  );

  // ===========================================================================
  // Transmit path
  // ===========================================================================

  tx_path #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_tx_path (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .txs_valid     (txs_valid),
    .txs_ready     (txs_ready),
    .txs_data      (txs_data),
    .txs_keep      (txs_keep),
    .txs_hdr       (txs_hdr),
    .txs_index     (txs_index),
    .txs_last      (txs_last),
    .txs_len       (txs_len),
    .cfg_mac_da    (cfg_mac_da),
    .cfg_mac_sa    (cfg_mac_sa),
    .stat_tx_frame (stat_tx_frame),
    .tx_fclk_0     (tx_fclk_0),
    .tx_fclk_1     (tx_fclk_1),
    .tx_fclk_2     (tx_fclk_2),
    .tx_fclk_3     (tx_fclk_3),
    .tx_data_0     (tx_data_0),
    .tx_data_1     (tx_data_1),
    .tx_data_2     (tx_data_2),
    .tx_data_3     (tx_data_3)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  assign scan_out = 8'h00;

endmodule
