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
  output logic [7:0]   desc_record,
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
  input  logic [7:0]   link_prev,
  input  logic [7:0]   link_next,
  input  logic [1:0]   queue_push,
  input  logic [7:0]   queue_first_head,
  input  logic [7:0]   queue_first_tail,
  input  logic         queue_first_merged,
  input  logic [7:0]   queue_second_head,
  input  logic [14:0]  queue_pay_len,
  input  logic [15:0]  queue_pay_sum,
  input  logic [31:0]  queue_ack,
  input  logic [15:0]  queue_window,
  input  logic         queue_psh,
  output logic         patch_room,

  output logic [5:0]   pages_free,
  output logic [8:0]   records_free,
  input  logic [8:0]   flush_records,
  output logic [8:0]   records_returning,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tdest,

  output logic [3:0]   stat_no_page,
  output logic         stat_m_datagram,
  output logic [7:0]   stat_m_frames
);

  // ===========================================================================
  // Write units
  // ===========================================================================

  logic [3:0]    prefetch_valid;
  logic [19:0]   prefetch_page;
  logic          pages_allowed;
  logic          records_allowed;
  logic          start_allowed;
  logic [3:0]    take_page;
  logic [7:0]    page_need;
  logic [3:0]    port_holding;
  logic [3:0]    port_in_frame;
  logic [19:0]   port_page;
  logic [7:0]    frames_pending;
  logic [3:0]    release_valid;
  logic [19:0]   release_page;
  logic [3:0]    hold_valid;
  logic [19:0]   hold_page;
  logic [3:0]    page_link_valid;
  logic [19:0]   page_link_page;
  logic [11:0]   drop_valid;
  logic [59:0]   drop_page;

  logic [3:0]    head_valid;
  logic [3:0]    head_urgent;
  logic [11:0]   head_bank;
  logic [31:0]   head_addr;
  logic [3:0]    write_pop;
  logic [1023:0] write_data;

  logic [3:0]    unit_desc_valid;
  logic          alloc_ready;
  logic [19:0]   record_start_page;
  logic [19:0]   record_start_pair;
  logic [47:0]   record_end_m1;
  logic [27:0]   record_pay_offset;

  for (genvar p = 0; p < 4; p++) begin : g_port
    pg_write_unit u_write (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .rxs_valid         (rxs_valid[p]),
      .rxs_data          (rxs_data[128*p +: 128]),
      .rxs_first         (rxs_first[p]),
      .rxs_last          (rxs_last[p]),
      .rxs_err           (rxs_err[p]),
      .rxs_csum_ok       (rxs_csum_ok[p]),
      .rxs_tcp           (rxs_tcp[p]),
      .rxs_mergeable     (rxs_mergeable[p]),
      .rxs_saddr         (rxs_saddr[32*p +: 32]),
      .rxs_daddr         (rxs_daddr[32*p +: 32]),
      .rxs_sport         (rxs_sport[16*p +: 16]),
      .rxs_dport         (rxs_dport[16*p +: 16]),
      .rxs_seq           (rxs_seq[32*p +: 32]),
      .rxs_ack           (rxs_ack[32*p +: 32]),
      .rxs_window        (rxs_window[16*p +: 16]),
      .rxs_psh           (rxs_tcp_flags[8*p+3]),
      .rxs_pay_offset    (rxs_pay_offset[7*p +: 7]),
      .rxs_pay_len       (rxs_pay_len[12*p +: 12]),
      .rxs_pay_sum       (rxs_pay_sum[16*p +: 16]),
      .rxs_net_len       (rxs_net_len[12*p +: 12]),
      .rxs_len           (rxs_len[12*p +: 12]),
      .prefetch_valid    (prefetch_valid[p]),
      .prefetch_page     (prefetch_page[5*p +: 5]),
      .start_allowed     (start_allowed),
      .take_page         (take_page[p]),
      .page_need         (page_need[2*p +: 2]),
      .port_holding      (port_holding[p]),
      .port_in_frame     (port_in_frame[p]),
      .port_page         (port_page[5*p +: 5]),
      .frames_pending    (frames_pending[2*p +: 2]),
      .release_valid     (release_valid[p]),
      .release_page      (release_page[5*p +: 5]),
      .hold_valid        (hold_valid[p]),
      .hold_page         (hold_page[5*p +: 5]),
      .link_valid        (page_link_valid[p]),
      .link_page         (page_link_page[5*p +: 5]),
      .stat_no_page      (stat_no_page[p]),
      .head_valid        (head_valid[p]),
      .head_urgent       (head_urgent[p]),
      .head_bank         (head_bank[3*p +: 3]),
      .head_addr         (head_addr[8*p +: 8]),
      .pop               (write_pop[p]),
      .write_data        (write_data[256*p +: 256]),
      .drop_valid        (drop_valid[3*p +: 3]),
      .drop_page         (drop_page[15*p +: 15]),
      .desc_valid        (unit_desc_valid[p]),
      .desc_ready        (desc_ready[p]),
      .desc_len          (desc_len[12*p +: 12]),
      .desc_tcp          (desc_tcp[p]),
      .desc_mergeable    (desc_mergeable[p]),
      .desc_saddr        (desc_saddr[32*p +: 32]),
      .desc_daddr        (desc_daddr[32*p +: 32]),
      .desc_sport        (desc_sport[16*p +: 16]),
      .desc_dport        (desc_dport[16*p +: 16]),
      .desc_seq          (desc_seq[32*p +: 32]),
      .desc_ack          (desc_ack[32*p +: 32]),
      .desc_window       (desc_window[16*p +: 16]),
      .desc_psh          (desc_psh[p]),
      .desc_pay_len      (desc_pay_len[12*p +: 12]),
      .desc_pay_sum      (desc_pay_sum[16*p +: 16]),
      .record_start_page (record_start_page[5*p +: 5]),
      .record_start_pair (record_start_pair[5*p +: 5]),
      .record_end_m1     (record_end_m1[12*p +: 12]),
      .record_pay_offset (record_pay_offset[7*p +: 7])
    );
  end

  // A descriptor is shown only while a record is ready for it
  assign desc_valid = unit_desc_valid & {4{alloc_ready}};

  // Only PSH of the flags byte is stored
  logic unused_flags;
  assign unused_flags = ^{rxs_tcp_flags[31:28], rxs_tcp_flags[26:20], rxs_tcp_flags[18:12],
                          rxs_tcp_flags[10:4], rxs_tcp_flags[2:0]};

  // ===========================================================================
  // Page pool and frame records
  // ===========================================================================

  logic [1:0] read_drop_valid;
  logic [9:0] read_drop_page;
  logic [4:0] link_read_first;
  logic [4:0] link_next_first;
  logic [4:0] link_read_second;
  logic [4:0] link_next_second;

  pg_page_pool u_pool (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .page_need        (page_need),
    .port_holding     (port_holding),
    .port_in_frame    (port_in_frame),
    .port_page        (port_page),
    .take_page        (take_page),
    .prefetch_valid   (prefetch_valid),
    .prefetch_page    (prefetch_page),
    .start_allowed    (pages_allowed),
    .release_valid    (release_valid),
    .release_page     (release_page),
    .hold_valid       (hold_valid),
    .hold_page        (hold_page),
    .link_valid       (page_link_valid),
    .link_page        (page_link_page),
    .drop_valid       (drop_valid),
    .drop_page        (drop_page),
    .read_drop_valid  (read_drop_valid),
    .read_drop_page   (read_drop_page),
    .link_read_first  (link_read_first),
    .link_next_first  (link_next_first),
    .link_read_second (link_read_second),
    .link_next_second (link_next_second),
    .pages_free       (pages_free)
  );

  // Every frame started and not yet given its record holds one, and four
  // more cover the ports that may start in this cycle. The test is
  // registered from the previous cycle's counts, so it also covers the
  // record taken and the four starts of that cycle.
  logic [3:0] records_pending;

  always_comb begin
    records_pending = '0;
    for (int p = 0; p < 4; p++) begin
      records_pending = records_pending + {2'd0, frames_pending[2*p +: 2]};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      records_allowed <= 1'b1;
    end else begin
      records_allowed <= records_free >= {5'd0, records_pending} + 9'd9;
    end
  end

  assign start_allowed = pages_allowed & records_allowed;

  logic       walk_free_valid;
  logic [7:0] walk_free_record;

  // Records of flushed datagrams not yet taken by the walker. The header
  // pipeline adds a datagram's records when it queues it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      records_returning <= 9'd0;
    end else begin
      records_returning <= records_returning + flush_records - {8'd0, walk_free_valid};
    end
  end

  always_ff @(posedge core_clk) if (core_rst_n) begin
    assert ({1'b0, records_returning} + {1'b0, records_free} <= 10'd256)
      else $error("page_store: records returning and free exceed the records");
  end

  logic [7:0]  walk_record;
  logic [4:0]  walk_start_page;
  logic [4:0]  walk_start_pair;
  logic [11:0] walk_end_m1;
  logic [6:0]  walk_pay_offset;
  logic [1:0]  walk_port;
  logic [7:0]  walk_next;
  logic        walk_next_merged;
  logic        queue_link_valid;
  logic [7:0]  queue_link_prev;
  logic [7:0]  queue_link_next;
  logic        queue_link_merged;
  logic        queue_join_valid;
  logic [7:0]  queue_join_prev;
  logic [7:0]  queue_join_next;

  pg_frame_table u_records (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .write_port        (desc_valid & desc_ready),
    .write_start_page  (record_start_page),
    .write_start_pair  (record_start_pair),
    .write_end_m1      (record_end_m1),
    .write_pay_offset  (record_pay_offset),
    .alloc_ready       (alloc_ready),
    .alloc_record      (desc_record),
    .link_valid        (link_valid),
    .link_prev         (link_prev),
    .link_next         (link_next),
    .queue_link_valid  (queue_link_valid),
    .queue_link_prev   (queue_link_prev),
    .queue_link_next   (queue_link_next),
    .queue_link_merged (queue_link_merged),
    .queue_join_valid  (queue_join_valid),
    .queue_join_prev   (queue_join_prev),
    .queue_join_next   (queue_join_next),
    .read_record       (walk_record),
    .read_start_page   (walk_start_page),
    .read_start_pair   (walk_start_pair),
    .read_end_m1       (walk_end_m1),
    .read_pay_offset   (walk_pay_offset),
    .read_port         (walk_port),
    .read_next         (walk_next),
    .read_next_merged  (walk_next_merged),
    .free_valid        (walk_free_valid),
    .free_record       (walk_free_record),
    .records_free      (records_free)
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
  logic [49:0] plan_data;

  egress_walker u_walker (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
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
    .record_id          (walk_record),
    .record_start_page  (walk_start_page),
    .record_start_pair  (walk_start_pair),
    .record_end_m1      (walk_end_m1),
    .record_pay_offset  (walk_pay_offset),
    .record_port        (walk_port),
    .record_next        (walk_next),
    .record_next_merged (walk_next_merged),
    .queue_link_valid   (queue_link_valid),
    .queue_link_prev    (queue_link_prev),
    .queue_link_next    (queue_link_next),
    .queue_link_merged  (queue_link_merged),
    .queue_join_valid   (queue_join_valid),
    .queue_join_prev    (queue_join_prev),
    .queue_join_next    (queue_join_next),
    .free_valid         (walk_free_valid),
    .free_record        (walk_free_record),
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
  logic [35:0] issue_info;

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
    .issue_info       (issue_info),
    .link_read_first  (link_read_first),
    .link_next_first  (link_next_first),
    .link_read_second (link_read_second),
    .link_next_second (link_next_second),
    .drop_valid       (read_drop_valid),
    .drop_page        (read_drop_page)
  );

  logic         chunk_valid;
  logic [511:0] chunk_data;
  logic [26:0]  chunk_info;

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

  // Bit 11 of the chunk information marks the header chunk of a merged datagram
  logic header_valid;

  assign header_valid = chunk_valid & chunk_info[11];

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
