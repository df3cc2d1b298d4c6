// ---------------------------------------------------------------------------
// page_store.sv
// Receive page store and egress toward InfiniBand
// ---------------------------------------------------------------------------

module page_store (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [3:0]   rxs_valid,
  input  logic [511:0] rxs_data,
  input  logic [3:0]   rxs_first,
  input  logic [3:0]   rxs_last,
  input  logic [3:0]   rxs_err,
  input  logic [3:0]   rxs_csum_ok,
  input  logic [3:0]   rxs_tcp,
  input  logic [3:0]   rxs_mergeable,
  input  logic [127:0] rxs_saddr,
  input  logic [127:0] rxs_daddr,
  input  logic [63:0]  rxs_sport,
  input  logic [63:0]  rxs_dport,
  input  logic [127:0] rxs_seq,
  input  logic [127:0] rxs_ack,
  input  logic [63:0]  rxs_window,
  input  logic [31:0]  rxs_tcp_flags,
  input  logic [27:0]  rxs_pay_offset,
  input  logic [47:0]  rxs_pay_len,
  input  logic [63:0]  rxs_pay_sum,
  input  logic [47:0]  rxs_net_len,
  input  logic [47:0]  rxs_len,

  output logic [3:0]   desc_valid,
  input  logic [3:0]   desc_ready,
  output logic [19:0]  desc_page,
  output logic [47:0]  desc_len,
  output logic [3:0]   desc_tcp,
  output logic [3:0]   desc_mergeable,
  output logic [127:0] desc_saddr,
  output logic [127:0] desc_daddr,
  output logic [63:0]  desc_sport,
  output logic [63:0]  desc_dport,
  output logic [127:0] desc_seq,
  output logic [127:0] desc_ack,
  output logic [63:0]  desc_window,
  output logic [3:0]   desc_psh,
  output logic [47:0]  desc_pay_len,
  output logic [63:0]  desc_pay_sum,

  input  logic         link_valid,
  input  logic [4:0]   link_prev,
  input  logic [4:0]   link_next,
  input  logic         flush_valid,
  output logic         flush_ready,
  input  logic [4:0]   flush_head,
  input  logic [4:0]   flush_frames,
  input  logic         flush_merged,
  input  logic [14:0]  flush_pay_len,
  input  logic [15:0]  flush_pay_sum,
  input  logic [31:0]  flush_ack,
  input  logic [15:0]  flush_window,
  input  logic         flush_psh,
  input  logic [1:0]   flush_port,

  output logic [5:0]   pages_free,
  input  logic [5:0]   flush_pages,
  output logic [5:0]   pages_returning,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tdest,

  output logic [3:0]   stat_no_page,
  output logic         stat_m_datagram,
  output logic [4:0]   stat_m_frames
);

  // ===========================================================================
  // Write units
  // ===========================================================================

  logic [3:0]    prefetch_valid;
  logic [19:0]   prefetch_page;
  logic          start_allowed;
  logic [3:0]    take_page;
  logic [3:0]    single_page;
  logic [3:0]    frame_open;

  logic [3:0]    head_valid;
  logic [3:0]    head_urgent;
  logic [11:0]   head_bank;
  logic [31:0]   head_addr;
  logic [3:0]    write_pop;
  logic [1023:0] write_data;

  logic [9:0]    free_valid;
  logic [49:0]   free_page;

  logic [47:0]   record_end_m1;
  logic [27:0]   record_pay_offset;
  logic [19:0]   record_second_page;
  logic [3:0]    record_two_pages;

  for (genvar p = 0; p < 4; p++) begin : g_port
    pg_write_unit u_write (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .rxs_valid          (rxs_valid[p]),
      .rxs_data           (rxs_data[128*p +: 128]),
      .rxs_first          (rxs_first[p]),
      .rxs_last           (rxs_last[p]),
      .rxs_err            (rxs_err[p]),
      .rxs_csum_ok        (rxs_csum_ok[p]),
      .rxs_tcp            (rxs_tcp[p]),
      .rxs_mergeable      (rxs_mergeable[p]),
      .rxs_saddr          (rxs_saddr[32*p +: 32]),
      .rxs_daddr          (rxs_daddr[32*p +: 32]),
      .rxs_sport          (rxs_sport[16*p +: 16]),
      .rxs_dport          (rxs_dport[16*p +: 16]),
      .rxs_seq            (rxs_seq[32*p +: 32]),
      .rxs_ack            (rxs_ack[32*p +: 32]),
      .rxs_window         (rxs_window[16*p +: 16]),
      .rxs_psh            (rxs_tcp_flags[8*p+3]),
      .rxs_pay_offset     (rxs_pay_offset[7*p +: 7]),
      .rxs_pay_len        (rxs_pay_len[12*p +: 12]),
      .rxs_pay_sum        (rxs_pay_sum[16*p +: 16]),
      .rxs_net_len        (rxs_net_len[12*p +: 12]),
      .rxs_len            (rxs_len[12*p +: 12]),
      .prefetch_valid     (prefetch_valid[p]),
      .prefetch_page      (prefetch_page[5*p +: 5]),
      .start_allowed      (start_allowed),
      .take_page          (take_page[p]),
      .single_page        (single_page[p]),
      .frame_open         (frame_open[p]),
      .stat_no_page       (stat_no_page[p]),
      .head_valid         (head_valid[p]),
      .head_urgent        (head_urgent[p]),
      .head_bank          (head_bank[3*p +: 3]),
      .head_addr          (head_addr[8*p +: 8]),
      .pop                (write_pop[p]),
      .write_data         (write_data[256*p +: 256]),
      .free_valid_first   (free_valid[2*p]),
      .free_valid_second  (free_valid[2*p+1]),
      .free_page_first    (free_page[10*p +: 5]),
      .free_page_second   (free_page[10*p+5 +: 5]),
      .desc_valid         (desc_valid[p]),
      .desc_ready         (desc_ready[p]),
      .desc_page          (desc_page[5*p +: 5]),
      .desc_len           (desc_len[12*p +: 12]),
      .desc_tcp           (desc_tcp[p]),
      .desc_mergeable     (desc_mergeable[p]),
      .desc_saddr         (desc_saddr[32*p +: 32]),
      .desc_daddr         (desc_daddr[32*p +: 32]),
      .desc_sport         (desc_sport[16*p +: 16]),
      .desc_dport         (desc_dport[16*p +: 16]),
      .desc_seq           (desc_seq[32*p +: 32]),
      .desc_ack           (desc_ack[32*p +: 32]),
      .desc_window        (desc_window[16*p +: 16]),
      .desc_psh           (desc_psh[p]),
      .desc_pay_len       (desc_pay_len[12*p +: 12]),
      .desc_pay_sum       (desc_pay_sum[16*p +: 16]),
      .record_end_m1      (record_end_m1[12*p +: 12]),
      .record_pay_offset  (record_pay_offset[7*p +: 7]),
      .record_second_page (record_second_page[5*p +: 5]),
      .record_two_pages   (record_two_pages[p])
    );
  end

  // Only PSH of the flags byte is stored
  logic unused_flags;
  assign unused_flags = ^{rxs_tcp_flags[31:28], rxs_tcp_flags[26:20], rxs_tcp_flags[18:12],
                          rxs_tcp_flags[10:4], rxs_tcp_flags[2:0]};

  // ===========================================================================
  // Page pool and frame records
  // ===========================================================================

  logic [1:0] read_free_valid;
  logic [9:0] read_free_page;

  assign free_valid[9:8]  = read_free_valid;
  assign free_page[49:40] = read_free_page;

  pg_page_pool u_pool (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .single_page    (single_page),
    .frame_open     (frame_open),
    .take_page      (take_page),
    .prefetch_valid (prefetch_valid),
    .prefetch_page  (prefetch_page),
    .start_allowed  (start_allowed),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .pages_free     (pages_free)
  );

  // Pages of flushed datagrams not yet read back. The header pipeline adds a
  // datagram's pages when it queues it, and the reader returns them one by
  // one.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pages_returning <= 6'd0;
    end else begin
      pages_returning <= pages_returning + flush_pages - {5'd0, read_free_valid[0]} - {5'd0, read_free_valid[1]};
    end
  end

  logic [4:0]  walk_page;
  logic [11:0] walk_end_m1;
  logic [6:0]  walk_pay_offset;
  logic [4:0]  walk_second_page;
  logic        walk_two_pages;
  logic [4:0]  walk_next;

  pg_frame_table u_records (
    .clk               (core_clk),
    .write_port        (desc_valid & desc_ready),
    .write_page        (desc_page),
    .write_end_m1      (record_end_m1),
    .write_pay_offset  (record_pay_offset),
    .write_second_page (record_second_page),
    .write_two_pages   (record_two_pages),
    .link_valid        (link_valid),
    .link_prev         (link_prev),
    .link_next         (link_next),
    .read_page         (walk_page),
    .read_end_m1       (walk_end_m1),
    .read_pay_offset   (walk_pay_offset),
    .read_second_page  (walk_second_page),
    .read_two_pages    (walk_two_pages),
    .read_next         (walk_next)
  );

  // ===========================================================================
  // Coalescing banks
  // ===========================================================================

  logic          read_request;
  logic [7:0]    read_banks;
  logic [7:0]    read_addr;
  logic          read_grant;
  logic [7:0]    bank_ce;
  logic [7:0]    bank_we;
  logic [63:0]   bank_addr;
  logic [2047:0] bank_wdata;
  logic [2047:0] bank_rdata;

  pg_bank_arbiter u_arbiter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .read_request (read_request),
    .read_banks   (read_banks),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .head_valid   (head_valid),
    .head_urgent  (head_urgent),
    .head_bank    (head_bank),
    .head_addr    (head_addr),
    .pop          (write_pop),
    .write_data   (write_data),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

  sram_256x256 u_bank0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata[255:0]),
    .rdata (bank_rdata[255:0])
  );

  sram_256x256 u_bank1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata[511:256]),
    .rdata (bank_rdata[511:256])
  );

  sram_256x256 u_bank2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata[767:512]),
    .rdata (bank_rdata[767:512])
  );

  sram_256x256 u_bank3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata[1023:768]),
    .rdata (bank_rdata[1023:768])
  );

  sram_256x256 u_bank4 (
    .clk   (core_clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[39:32]),
    .wdata (bank_wdata[1279:1024]),
    .rdata (bank_rdata[1279:1024])
  );

  sram_256x256 u_bank5 (
    .clk   (core_clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[47:40]),
    .wdata (bank_wdata[1535:1280]),
    .rdata (bank_rdata[1535:1280])
  );

  sram_256x256 u_bank6 (
    .clk   (core_clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[55:48]),
    .wdata (bank_wdata[1791:1536]),
    .rdata (bank_rdata[1791:1536])
  );

  sram_256x256 u_bank7 (
    .clk   (core_clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[63:56]),
    .wdata (bank_wdata[2047:1792]),
    .rdata (bank_rdata[2047:1792])
  );

  // ===========================================================================
  // Egress
  // ===========================================================================

  logic        patch_full;
  logic        patch_push;
  logic [6:0]  patch_pay_offset;
  logic [14:0] patch_pay_len;
  logic [15:0] patch_pay_sum;
  logic [31:0] patch_ack;
  logic [15:0] patch_window;
  logic        patch_psh;
  logic        plan_valid;
  logic        plan_pop;
  logic [47:0] plan_data;

  egress_walker u_walker (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .flush_valid        (flush_valid),
    .flush_ready        (flush_ready),
    .flush_head         (flush_head),
    .flush_frames       (flush_frames),
    .flush_merged       (flush_merged),
    .flush_pay_len      (flush_pay_len),
    .flush_pay_sum      (flush_pay_sum),
    .flush_ack          (flush_ack),
    .flush_window       (flush_window),
    .flush_psh          (flush_psh),
    .flush_port         (flush_port),
    .record_page        (walk_page),
    .record_end_m1      (walk_end_m1),
    .record_pay_offset  (walk_pay_offset),
    .record_second_page (walk_second_page),
    .record_two_pages   (walk_two_pages),
    .record_next        (walk_next),
    .patch_full         (patch_full),
    .patch_push         (patch_push),
    .patch_pay_offset   (patch_pay_offset),
    .patch_pay_len      (patch_pay_len),
    .patch_pay_sum      (patch_pay_sum),
    .patch_ack          (patch_ack),
    .patch_window       (patch_window),
    .patch_psh          (patch_psh),
    .plan_valid         (plan_valid),
    .plan_pop           (plan_pop),
    .plan_data          (plan_data)
  );

  logic        credit_return;
  logic        issue_valid;
  logic [32:0] issue_info;

  egress_issue u_issue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .plan_valid    (plan_valid),
    .plan_pop      (plan_pop),
    .plan_data     (plan_data),
    .read_request  (read_request),
    .read_banks    (read_banks),
    .read_addr     (read_addr),
    .read_grant    (read_grant),
    .credit_return (credit_return),
    .issue_valid   (issue_valid),
    .issue_info    (issue_info),
    .free_valid    (read_free_valid),
    .free_page     (read_free_page)
  );

  logic         chunk_valid;
  logic [511:0] chunk_data;
  logic [23:0]  chunk_info;

  egress_align u_align (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .issue_valid (issue_valid),
    .issue_info  (issue_info),
    .bank_rdata  (bank_rdata),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .chunk_info  (chunk_info)
  );

  // Bit 8 of the chunk information marks the header chunk of a merged datagram
  logic header_valid;

  assign header_valid = chunk_valid & chunk_info[8];

  logic        patch_ready;
  logic        patch_pop;
  logic [15:0] patch_total_len;
  logic [15:0] patch_ip_checksum;
  logic [31:0] patch_ack_out;
  logic [15:0] patch_window_out;
  logic        patch_psh_out;
  logic [15:0] patch_tcp_checksum;

  egress_checksum u_checksum (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .patch_full         (patch_full),
    .patch_push         (patch_push),
    .patch_pay_offset   (patch_pay_offset),
    .patch_pay_len      (patch_pay_len),
    .patch_pay_sum      (patch_pay_sum),
    .patch_ack          (patch_ack),
    .patch_window       (patch_window),
    .patch_psh          (patch_psh),
    .header_valid       (header_valid),
    .header_data        (chunk_data),
    .patch_ready        (patch_ready),
    .patch_pop          (patch_pop),
    .patch_total_len    (patch_total_len),
    .patch_ip_checksum  (patch_ip_checksum),
    .patch_ack_out      (patch_ack_out),
    .patch_window_out   (patch_window_out),
    .patch_psh_out      (patch_psh_out),
    .patch_tcp_checksum (patch_tcp_checksum)
  );

  egress_output u_output (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .chunk_valid        (chunk_valid),
    .chunk_data         (chunk_data),
    .chunk_info         (chunk_info),
    .credit_return      (credit_return),
    .patch_ready        (patch_ready),
    .patch_pop          (patch_pop),
    .patch_total_len    (patch_total_len),
    .patch_ip_checksum  (patch_ip_checksum),
    .patch_ack          (patch_ack_out),
    .patch_window       (patch_window_out),
    .patch_psh          (patch_psh_out),
    .patch_tcp_checksum (patch_tcp_checksum),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tdest       (m_axis_tdest),
    .stat_m_datagram    (stat_m_datagram),
    .stat_m_frames      (stat_m_frames)
  );

endmodule
