// ---------------------------------------------------------------------------
// ipoib_bridge.sv
// IPoIB connected-mode to Ethernet bridge top
// ---------------------------------------------------------------------------

module ipoib_bridge (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Port 0 lanes
  input  logic         p0_rx_fclk_0,
  input  logic         p0_rx_fclk_1,
  input  logic         p0_rx_fclk_2,
  input  logic         p0_rx_fclk_3,
  input  logic [35:0]  p0_rx_data_0,
  input  logic [35:0]  p0_rx_data_1,
  input  logic [35:0]  p0_rx_data_2,
  input  logic [35:0]  p0_rx_data_3,
  input  logic         p0_rx_rst_n,
  input  logic         p0_tx_clk,
  input  logic         p0_tx_rst_n,
  output logic         p0_tx_fclk_0,
  output logic         p0_tx_fclk_1,
  output logic         p0_tx_fclk_2,
  output logic         p0_tx_fclk_3,
  output logic [35:0]  p0_tx_data_0,
  output logic [35:0]  p0_tx_data_1,
  output logic [35:0]  p0_tx_data_2,
  output logic [35:0]  p0_tx_data_3,

  // Port 1 lanes
  input  logic         p1_rx_fclk_0,
  input  logic         p1_rx_fclk_1,
  input  logic         p1_rx_fclk_2,
  input  logic         p1_rx_fclk_3,
  input  logic [35:0]  p1_rx_data_0,
  input  logic [35:0]  p1_rx_data_1,
  input  logic [35:0]  p1_rx_data_2,
  input  logic [35:0]  p1_rx_data_3,
  input  logic         p1_rx_rst_n,
  input  logic         p1_tx_clk,
  input  logic         p1_tx_rst_n,
  output logic         p1_tx_fclk_0,
  output logic         p1_tx_fclk_1,
  output logic         p1_tx_fclk_2,
  output logic         p1_tx_fclk_3,
  output logic [35:0]  p1_tx_data_0,
  output logic [35:0]  p1_tx_data_1,
  output logic [35:0]  p1_tx_data_2,
  output logic [35:0]  p1_tx_data_3,

  // Port 2 lanes
  input  logic         p2_rx_fclk_0,
  input  logic         p2_rx_fclk_1,
  input  logic         p2_rx_fclk_2,
  input  logic         p2_rx_fclk_3,
  input  logic [35:0]  p2_rx_data_0,
  input  logic [35:0]  p2_rx_data_1,
  input  logic [35:0]  p2_rx_data_2,
  input  logic [35:0]  p2_rx_data_3,
  input  logic         p2_rx_rst_n,
  input  logic         p2_tx_clk,
  input  logic         p2_tx_rst_n,
  output logic         p2_tx_fclk_0,
  output logic         p2_tx_fclk_1,
  output logic         p2_tx_fclk_2,
  output logic         p2_tx_fclk_3,
  output logic [35:0]  p2_tx_data_0,
  output logic [35:0]  p2_tx_data_1,
  output logic [35:0]  p2_tx_data_2,
  output logic [35:0]  p2_tx_data_3,

  // Port 3 lanes
  input  logic         p3_rx_fclk_0,
  input  logic         p3_rx_fclk_1,
  input  logic         p3_rx_fclk_2,
  input  logic         p3_rx_fclk_3,
  input  logic [35:0]  p3_rx_data_0,
  input  logic [35:0]  p3_rx_data_1,
  input  logic [35:0]  p3_rx_data_2,
  input  logic [35:0]  p3_rx_data_3,
  input  logic         p3_rx_rst_n,
  input  logic         p3_tx_clk,
  input  logic         p3_tx_rst_n,
  output logic         p3_tx_fclk_0,
  output logic         p3_tx_fclk_1,
  output logic         p3_tx_fclk_2,
  output logic         p3_tx_fclk_3,
  output logic [35:0]  p3_tx_data_0,
  output logic [35:0]  p3_tx_data_1,
  output logic [35:0]  p3_tx_data_2,
  output logic [35:0]  p3_tx_data_3,

  // Toward Ethernet
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,

  // Toward InfiniBand
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tdest,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // ===========================================================================
  // Core reset
  // ===========================================================================

  logic core_rst_sync_n;

  sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  // ===========================================================================
  // Port nets
  // ===========================================================================

  logic [3:0]              rxs_valid;
  logic [3:0][127:0]       rxs_data;
  logic [3:0]              rxs_first;
  logic [3:0]              rxs_last;
  logic [3:0]              rxs_err;
  logic [3:0]              rxs_csum_ok;
  logic [3:0]              rxs_tcp;
  logic [3:0]              rxs_mergeable;
  logic [3:0][31:0]        rxs_saddr;
  logic [3:0][31:0]        rxs_daddr;
  logic [3:0][15:0]        rxs_sport;
  logic [3:0][15:0]        rxs_dport;
  logic [3:0][31:0]        rxs_seq;
  logic [3:0][31:0]        rxs_ack;
  logic [3:0][15:0]        rxs_window;
  logic [3:0][7:0]         rxs_tcp_flags;
  logic [3:0][6:0]         rxs_pay_offset;
  logic [3:0][11:0]        rxs_pay_len;
  logic [3:0][15:0]        rxs_pay_sum;
  logic [3:0][11:0]        rxs_net_len;
  logic [3:0][11:0]        rxs_len;

  // The page store takes lengths and flags from the descriptor fields, so
  // these partition outputs end at the top.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0]        rxs_keep;
  logic [3:0]              rxs_ipv4;
  logic [3:0][15:0]        rxs_ethertype;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]              txs_valid;
  logic [3:0]              txs_ready;
  logic [3:0][127:0]       txs_data;
  logic [3:0][15:0]        txs_keep;
  logic [3:0]              txs_hdr;
  logic [3:0][7:0]         txs_index;
  logic [3:0]              txs_last;
  logic [3:0][11:0]        txs_len;

  logic [3:0]              stat_rx_frame;
  logic [3:0]              stat_rx_error;
  logic [3:0]              stat_rx_csum_error;
  logic [3:0]              stat_rx_aligned;
  logic [3:0]              stat_tx_frame;

  logic [3:0][47:0]        cfg_mac_da;
  logic [3:0][47:0]        cfg_mac_sa;
  logic [3:0][11:0]        cfg_mtu;
  logic [3:0][11:0]        cfg_mss;
  logic [15:0]             cfg_flow_timeout;

  // ===========================================================================
  // Ethernet port partitions
  // ===========================================================================

  eth_port u_port0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_fclk_0          (p0_rx_fclk_0),
    .rx_fclk_1          (p0_rx_fclk_1),
    .rx_fclk_2          (p0_rx_fclk_2),
    .rx_fclk_3          (p0_rx_fclk_3),
    .rx_data_0          (p0_rx_data_0),
    .rx_data_1          (p0_rx_data_1),
    .rx_data_2          (p0_rx_data_2),
    .rx_data_3          (p0_rx_data_3),
    .rx_rst_n           (p0_rx_rst_n),
    .tx_clk             (p0_tx_clk),
    .tx_rst_n           (p0_tx_rst_n),
    .tx_fclk_0          (p0_tx_fclk_0),
    .tx_fclk_1          (p0_tx_fclk_1),
    .tx_fclk_2          (p0_tx_fclk_2),
    .tx_fclk_3          (p0_tx_fclk_3),
    .tx_data_0          (p0_tx_data_0),
    .tx_data_1          (p0_tx_data_1),
    .tx_data_2          (p0_tx_data_2),
    .tx_data_3          (p0_tx_data_3),
    .rxs_valid          (rxs_valid[0]),
    .rxs_data           (rxs_data[0]),
    .rxs_keep           (rxs_keep[0]),
    .rxs_first          (rxs_first[0]),
    .rxs_last           (rxs_last[0]),
    .rxs_err            (rxs_err[0]),
    .rxs_csum_ok        (rxs_csum_ok[0]),
    .rxs_ipv4           (rxs_ipv4[0]),
    .rxs_tcp            (rxs_tcp[0]),
    .rxs_mergeable      (rxs_mergeable[0]),
    .rxs_ethertype      (rxs_ethertype[0]),
    .rxs_saddr          (rxs_saddr[0]),
    .rxs_daddr          (rxs_daddr[0]),
    .rxs_sport          (rxs_sport[0]),
    .rxs_dport          (rxs_dport[0]),
    .rxs_seq            (rxs_seq[0]),
    .rxs_ack            (rxs_ack[0]),
    .rxs_window         (rxs_window[0]),
    .rxs_tcp_flags      (rxs_tcp_flags[0]),
    .rxs_pay_offset     (rxs_pay_offset[0]),
    .rxs_pay_len        (rxs_pay_len[0]),
    .rxs_pay_sum        (rxs_pay_sum[0]),
    .rxs_net_len        (rxs_net_len[0]),
    .rxs_len            (rxs_len[0]),
    .txs_valid          (txs_valid[0]),
    .txs_ready          (txs_ready[0]),
    .txs_data           (txs_data[0]),
    .txs_keep           (txs_keep[0]),
    .txs_hdr            (txs_hdr[0]),
    .txs_index          (txs_index[0]),
    .txs_last           (txs_last[0]),
    .txs_len            (txs_len[0]),
    .cfg_mac_da         (cfg_mac_da[0]),
    .cfg_mac_sa         (cfg_mac_sa[0]),
    .stat_rx_frame      (stat_rx_frame[0]),
    .stat_rx_error      (stat_rx_error[0]),
    .stat_rx_csum_error (stat_rx_csum_error[0]),
    .stat_rx_aligned    (stat_rx_aligned[0]),
    .stat_tx_frame      (stat_tx_frame[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0 +: 8]),
    .scan_out           (scan_out[0 +: 8])
  );

  eth_port u_port1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_fclk_0          (p1_rx_fclk_0),
    .rx_fclk_1          (p1_rx_fclk_1),
    .rx_fclk_2          (p1_rx_fclk_2),
    .rx_fclk_3          (p1_rx_fclk_3),
    .rx_data_0          (p1_rx_data_0),
    .rx_data_1          (p1_rx_data_1),
    .rx_data_2          (p1_rx_data_2),
    .rx_data_3          (p1_rx_data_3),
    .rx_rst_n           (p1_rx_rst_n),
    .tx_clk             (p1_tx_clk),
    .tx_rst_n           (p1_tx_rst_n),
    .tx_fclk_0          (p1_tx_fclk_0),
    .tx_fclk_1          (p1_tx_fclk_1),
    .tx_fclk_2          (p1_tx_fclk_2),
    .tx_fclk_3          (p1_tx_fclk_3),
    .tx_data_0          (p1_tx_data_0),
    .tx_data_1          (p1_tx_data_1),
    .tx_data_2          (p1_tx_data_2),
    .tx_data_3          (p1_tx_data_3),
    .rxs_valid          (rxs_valid[1]),
    .rxs_data           (rxs_data[1]),
    .rxs_keep           (rxs_keep[1]),
    .rxs_first          (rxs_first[1]),
    .rxs_last           (rxs_last[1]),
    .rxs_err            (rxs_err[1]),
    .rxs_csum_ok        (rxs_csum_ok[1]),
    .rxs_ipv4           (rxs_ipv4[1]),
    .rxs_tcp            (rxs_tcp[1]),
    .rxs_mergeable      (rxs_mergeable[1]),
    .rxs_ethertype      (rxs_ethertype[1]),
    .rxs_saddr          (rxs_saddr[1]),
    .rxs_daddr          (rxs_daddr[1]),
    .rxs_sport          (rxs_sport[1]),
    .rxs_dport          (rxs_dport[1]),
    .rxs_seq            (rxs_seq[1]),
    .rxs_ack            (rxs_ack[1]),
    .rxs_window         (rxs_window[1]),
    .rxs_tcp_flags      (rxs_tcp_flags[1]),
    .rxs_pay_offset     (rxs_pay_offset[1]),
    .rxs_pay_len        (rxs_pay_len[1]),
    .rxs_pay_sum        (rxs_pay_sum[1]),
    .rxs_net_len        (rxs_net_len[1]),
    .rxs_len            (rxs_len[1]),
    .txs_valid          (txs_valid[1]),
    .txs_ready          (txs_ready[1]),
    .txs_data           (txs_data[1]),
    .txs_keep           (txs_keep[1]),
    .txs_hdr            (txs_hdr[1]),
    .txs_index          (txs_index[1]),
    .txs_last           (txs_last[1]),
    .txs_len            (txs_len[1]),
    .cfg_mac_da         (cfg_mac_da[1]),
    .cfg_mac_sa         (cfg_mac_sa[1]),
    .stat_rx_frame      (stat_rx_frame[1]),
    .stat_rx_error      (stat_rx_error[1]),
    .stat_rx_csum_error (stat_rx_csum_error[1]),
    .stat_rx_aligned    (stat_rx_aligned[1]),
    .stat_tx_frame      (stat_tx_frame[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8 +: 8]),
    .scan_out           (scan_out[8 +: 8])
  );

  eth_port u_port2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_fclk_0          (p2_rx_fclk_0),
    .rx_fclk_1          (p2_rx_fclk_1),
    .rx_fclk_2          (p2_rx_fclk_2),
    .rx_fclk_3          (p2_rx_fclk_3),
    .rx_data_0          (p2_rx_data_0),
    .rx_data_1          (p2_rx_data_1),
    .rx_data_2          (p2_rx_data_2),
    .rx_data_3          (p2_rx_data_3),
    .rx_rst_n           (p2_rx_rst_n),
    .tx_clk             (p2_tx_clk),
    .tx_rst_n           (p2_tx_rst_n),
    .tx_fclk_0          (p2_tx_fclk_0),
    .tx_fclk_1          (p2_tx_fclk_1),
    .tx_fclk_2          (p2_tx_fclk_2),
    .tx_fclk_3          (p2_tx_fclk_3),
    .tx_data_0          (p2_tx_data_0),
    .tx_data_1          (p2_tx_data_1),
    .tx_data_2          (p2_tx_data_2),
    .tx_data_3          (p2_tx_data_3),
    .rxs_valid          (rxs_valid[2]),
    .rxs_data           (rxs_data[2]),
    .rxs_keep           (rxs_keep[2]),
    .rxs_first          (rxs_first[2]),
    .rxs_last           (rxs_last[2]),
    .rxs_err            (rxs_err[2]),
    .rxs_csum_ok        (rxs_csum_ok[2]),
    .rxs_ipv4           (rxs_ipv4[2]),
    .rxs_tcp            (rxs_tcp[2]),
    .rxs_mergeable      (rxs_mergeable[2]),
    .rxs_ethertype      (rxs_ethertype[2]),
    .rxs_saddr          (rxs_saddr[2]),
    .rxs_daddr          (rxs_daddr[2]),
    .rxs_sport          (rxs_sport[2]),
    .rxs_dport          (rxs_dport[2]),
    .rxs_seq            (rxs_seq[2]),
    .rxs_ack            (rxs_ack[2]),
    .rxs_window         (rxs_window[2]),
    .rxs_tcp_flags      (rxs_tcp_flags[2]),
    .rxs_pay_offset     (rxs_pay_offset[2]),
    .rxs_pay_len        (rxs_pay_len[2]),
    .rxs_pay_sum        (rxs_pay_sum[2]),
    .rxs_net_len        (rxs_net_len[2]),
    .rxs_len            (rxs_len[2]),
    .txs_valid          (txs_valid[2]),
    .txs_ready          (txs_ready[2]),
    .txs_data           (txs_data[2]),
    .txs_keep           (txs_keep[2]),
    .txs_hdr            (txs_hdr[2]),
    .txs_index          (txs_index[2]),
    .txs_last           (txs_last[2]),
    .txs_len            (txs_len[2]),
    .cfg_mac_da         (cfg_mac_da[2]),
    .cfg_mac_sa         (cfg_mac_sa[2]),
    .stat_rx_frame      (stat_rx_frame[2]),
    .stat_rx_error      (stat_rx_error[2]),
    .stat_rx_csum_error (stat_rx_csum_error[2]),
    .stat_rx_aligned    (stat_rx_aligned[2]),
    .stat_tx_frame      (stat_tx_frame[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[16 +: 8]),
    .scan_out           (scan_out[16 +: 8])
  );

  eth_port u_port3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_fclk_0          (p3_rx_fclk_0),
    .rx_fclk_1          (p3_rx_fclk_1),
    .rx_fclk_2          (p3_rx_fclk_2),
    .rx_fclk_3          (p3_rx_fclk_3),
    .rx_data_0          (p3_rx_data_0),
    .rx_data_1          (p3_rx_data_1),
    .rx_data_2          (p3_rx_data_2),
    .rx_data_3          (p3_rx_data_3),
    .rx_rst_n           (p3_rx_rst_n),
    .tx_clk             (p3_tx_clk),
    .tx_rst_n           (p3_tx_rst_n),
    .tx_fclk_0          (p3_tx_fclk_0),
    .tx_fclk_1          (p3_tx_fclk_1),
    .tx_fclk_2          (p3_tx_fclk_2),
    .tx_fclk_3          (p3_tx_fclk_3),
    .tx_data_0          (p3_tx_data_0),
    .tx_data_1          (p3_tx_data_1),
    .tx_data_2          (p3_tx_data_2),
    .tx_data_3          (p3_tx_data_3),
    .rxs_valid          (rxs_valid[3]),
    .rxs_data           (rxs_data[3]),
    .rxs_keep           (rxs_keep[3]),
    .rxs_first          (rxs_first[3]),
    .rxs_last           (rxs_last[3]),
    .rxs_err            (rxs_err[3]),
    .rxs_csum_ok        (rxs_csum_ok[3]),
    .rxs_ipv4           (rxs_ipv4[3]),
    .rxs_tcp            (rxs_tcp[3]),
    .rxs_mergeable      (rxs_mergeable[3]),
    .rxs_ethertype      (rxs_ethertype[3]),
    .rxs_saddr          (rxs_saddr[3]),
    .rxs_daddr          (rxs_daddr[3]),
    .rxs_sport          (rxs_sport[3]),
    .rxs_dport          (rxs_dport[3]),
    .rxs_seq            (rxs_seq[3]),
    .rxs_ack            (rxs_ack[3]),
    .rxs_window         (rxs_window[3]),
    .rxs_tcp_flags      (rxs_tcp_flags[3]),
    .rxs_pay_offset     (rxs_pay_offset[3]),
    .rxs_pay_len        (rxs_pay_len[3]),
    .rxs_pay_sum        (rxs_pay_sum[3]),
    .rxs_net_len        (rxs_net_len[3]),
    .rxs_len            (rxs_len[3]),
    .txs_valid          (txs_valid[3]),
    .txs_ready          (txs_ready[3]),
    .txs_data           (txs_data[3]),
    .txs_keep           (txs_keep[3]),
    .txs_hdr            (txs_hdr[3]),
    .txs_index          (txs_index[3]),
    .txs_last           (txs_last[3]),
    .txs_len            (txs_len[3]),
    .cfg_mac_da         (cfg_mac_da[3]),
    .cfg_mac_sa         (cfg_mac_sa[3]),
    .stat_rx_frame      (stat_rx_frame[3]),
    .stat_rx_error      (stat_rx_error[3]),
    .stat_rx_csum_error (stat_rx_csum_error[3]),
    .stat_rx_aligned    (stat_rx_aligned[3]),
    .stat_tx_frame      (stat_tx_frame[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[24 +: 8]),
    .scan_out           (scan_out[24 +: 8])
  );

  // Top chains (scan_in[35:32]) are stitched after synthesis
  assign scan_out[35:32] = '0;

  // ===========================================================================
  // Receive descriptors, links and flushes
  // ===========================================================================

  logic [3:0]              desc_valid;
  logic [3:0]              desc_ready;
  logic [7:0]              desc_record;
  logic                    unused_desc_len;
  logic [3:0][11:0]        desc_len;
  logic [3:0]              desc_tcp;
  logic [3:0]              desc_mergeable;
  logic [3:0][31:0]        desc_saddr;
  logic [3:0][31:0]        desc_daddr;
  logic [3:0][15:0]        desc_sport;
  logic [3:0][15:0]        desc_dport;
  logic [3:0][31:0]        desc_seq;
  logic [3:0][31:0]        desc_ack;
  logic [3:0][15:0]        desc_window;
  logic [3:0]              desc_psh;
  logic [3:0][11:0]        desc_pay_len;
  logic [3:0][15:0]        desc_pay_sum;

  logic                    link_valid;
  logic [7:0]              link_prev;
  logic [7:0]              link_next;

  logic [1:0]              queue_push;
  logic [7:0]              queue_first_head;
  logic [7:0]              queue_first_tail;
  logic                    queue_first_merged;
  logic [7:0]              queue_second_head;
  logic [14:0]             queue_pay_len;
  logic [15:0]             queue_pay_sum;
  logic [31:0]             queue_ack;
  logic [15:0]             queue_window;
  logic                    queue_psh;
  logic                    patch_room;

  logic [5:0]              pages_free;
  logic [8:0]              records_free;
  logic [8:0]              records_returning;
  logic [8:0]              flush_records;
  logic [3:0]              stat_rx_no_page;
  logic                    stat_m_datagram;
  logic [7:0]              stat_m_frames;
  logic                    stat_flush_size;
  logic                    stat_flush_gap;
  logic                    stat_flush_nonmerge;
  logic                    stat_flush_pressure;
  logic                    stat_flush_timeout;
  logic [3:0]              stat_tx_mtu_drop;
  logic                    stat_s_datagram;

  // ===========================================================================
  // Transmit path
  // ===========================================================================

  seg_path u_seg_path (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tdest     (s_axis_tdest),
    .cfg_mtu          (cfg_mtu),
    .cfg_mss          (cfg_mss),
    .txs_valid        (txs_valid),
    .txs_ready        (txs_ready),
    .txs_data         (txs_data),
    .txs_keep         (txs_keep),
    .txs_hdr          (txs_hdr),
    .txs_index        (txs_index),
    .txs_last         (txs_last),
    .txs_len          (txs_len),
    .stat_tx_mtu_drop (stat_tx_mtu_drop),
    .stat_s_datagram  (stat_s_datagram)
  );

  // ===========================================================================
  // Page store
  // ===========================================================================

  page_store u_page_store (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .rxs_valid       (rxs_valid),
    .rxs_data        (rxs_data),
    .rxs_first       (rxs_first),
    .rxs_last        (rxs_last),
    .rxs_err         (rxs_err),
    .rxs_csum_ok     (rxs_csum_ok),
    .rxs_tcp         (rxs_tcp),
    .rxs_mergeable   (rxs_mergeable),
    .rxs_saddr       (rxs_saddr),
    .rxs_daddr       (rxs_daddr),
    .rxs_sport       (rxs_sport),
    .rxs_dport       (rxs_dport),
    .rxs_seq         (rxs_seq),
    .rxs_ack         (rxs_ack),
    .rxs_window      (rxs_window),
    .rxs_tcp_flags   (rxs_tcp_flags),
    .rxs_pay_offset  (rxs_pay_offset),
    .rxs_pay_len     (rxs_pay_len),
    .rxs_pay_sum     (rxs_pay_sum),
    .rxs_net_len     (rxs_net_len),
    .rxs_len         (rxs_len),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tdest    (m_axis_tdest),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_record     (desc_record),
    .desc_len        (desc_len),
    .desc_tcp        (desc_tcp),
    .desc_mergeable  (desc_mergeable),
    .desc_saddr      (desc_saddr),
    .desc_daddr      (desc_daddr),
    .desc_sport      (desc_sport),
    .desc_dport      (desc_dport),
    .desc_seq        (desc_seq),
    .desc_ack        (desc_ack),
    .desc_window     (desc_window),
    .desc_psh        (desc_psh),
    .desc_pay_len    (desc_pay_len),
    .desc_pay_sum    (desc_pay_sum),
    .link_valid      (link_valid),
    .link_prev       (link_prev),
    .link_next       (link_next),
    .queue_push         (queue_push),
    .queue_first_head   (queue_first_head),
    .queue_first_tail   (queue_first_tail),
    .queue_first_merged (queue_first_merged),
    .queue_second_head  (queue_second_head),
    .queue_pay_len      (queue_pay_len),
    .queue_pay_sum      (queue_pay_sum),
    .queue_ack          (queue_ack),
    .queue_window       (queue_window),
    .queue_psh          (queue_psh),
    .patch_room         (patch_room),
    .pages_free         (pages_free),
    .records_free       (records_free),
    .flush_records      (flush_records),
    .records_returning  (records_returning),
    .stat_no_page    (stat_rx_no_page),
    .stat_m_datagram (stat_m_datagram),
    .stat_m_frames   (stat_m_frames)
  );

  // ===========================================================================
  // Header pipeline
  // ===========================================================================

  header_pipeline u_header_pipeline (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_record         (desc_record),
    .desc_tcp            (desc_tcp),
    .desc_mergeable      (desc_mergeable),
    .desc_saddr          (desc_saddr),
    .desc_daddr          (desc_daddr),
    .desc_sport          (desc_sport),
    .desc_dport          (desc_dport),
    .desc_seq            (desc_seq),
    .desc_ack            (desc_ack),
    .desc_window         (desc_window),
    .desc_psh            (desc_psh),
    .desc_pay_len        (desc_pay_len),
    .desc_pay_sum        (desc_pay_sum),
    .pages_free          (pages_free),
    .records_free        (records_free),
    .records_returning   (records_returning),
    .flush_records       (flush_records),
    .link_valid          (link_valid),
    .link_prev           (link_prev),
    .link_next           (link_next),
    .queue_push          (queue_push),
    .queue_first_head    (queue_first_head),
    .queue_first_tail    (queue_first_tail),
    .queue_first_merged  (queue_first_merged),
    .queue_second_head   (queue_second_head),
    .queue_pay_len       (queue_pay_len),
    .queue_pay_sum       (queue_pay_sum),
    .queue_ack           (queue_ack),
    .queue_window        (queue_window),
    .queue_psh           (queue_psh),
    .patch_room          (patch_room),
    .cfg_flow_timeout    (cfg_flow_timeout),
    .stat_flush_size     (stat_flush_size),
    .stat_flush_gap      (stat_flush_gap),
    .stat_flush_nonmerge (stat_flush_nonmerge),
    .stat_flush_pressure (stat_flush_pressure),
    .stat_flush_timeout  (stat_flush_timeout)
  );

  // Frame lengths reach the pipeline only through the records
  assign unused_desc_len = ^desc_len;

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic                    reg_valid;
  logic                    reg_write;
  logic [9:0]              reg_addr;
  logic [31:0]             reg_wdata;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    reg_error;

  apb_regs u_apb_regs (
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  core_regs u_core_regs (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .cfg_flow_timeout    (cfg_flow_timeout),
    .cfg_mtu             (cfg_mtu),
    .cfg_mss             (cfg_mss),
    .cfg_mac_da          (cfg_mac_da),
    .cfg_mac_sa          (cfg_mac_sa),
    .stat_rx_frame       (stat_rx_frame),
    .stat_rx_error       (stat_rx_error),
    .stat_rx_csum_error  (stat_rx_csum_error),
    .stat_rx_aligned     (stat_rx_aligned),
    .stat_tx_frame       (stat_tx_frame),
    .stat_rx_no_page     (stat_rx_no_page),
    .stat_tx_mtu_drop    (stat_tx_mtu_drop),
    .stat_s_datagram     (stat_s_datagram),
    .stat_m_datagram     (stat_m_datagram),
    .stat_m_frames       (stat_m_frames),
    .stat_flush_size     (stat_flush_size),
    .stat_flush_gap      (stat_flush_gap),
    .stat_flush_nonmerge (stat_flush_nonmerge),
    .stat_flush_pressure (stat_flush_pressure),
    .stat_flush_timeout  (stat_flush_timeout),
    .pages_free          (pages_free)
  );

endmodule
