// ---------------------------------------------------------------------------
// seg_path.sv
// Transmit segmentation from s_axis to the port txs buses
// ---------------------------------------------------------------------------

module seg_path (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic [511:0]      s_axis_tdata,
  input  logic [63:0]       s_axis_tkeep,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  input  logic              s_axis_tlast,
  input  logic [1:0]        s_axis_tdest,

  input  logic [3:0][11:0]  cfg_mtu,
  input  logic [3:0][11:0]  cfg_mss,

  output logic [3:0]        txs_valid,
  input  logic [3:0]        txs_ready,
  output logic [3:0][127:0] txs_data,
  output logic [3:0][15:0]  txs_keep,
  output logic [3:0]        txs_hdr,
  output logic [3:0][7:0]   txs_index,
  output logic [3:0]        txs_last,
  output logic [3:0][11:0]  txs_len,

  output logic [3:0]        stat_tx_mtu_drop,
  output logic              stat_s_datagram
);

  // ===========================================================================
  // Input and segment control
  // ===========================================================================

  logic         head_valid;
  logic [511:0] head_data;
  logic [6:0]   head_length;
  logic         head_last;
  logic [1:0]   head_port;
  logic         head_pop;

  seg_input u_input (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_length   (head_length),
    .head_last     (head_last),
    .head_port     (head_port),
    .head_pop      (head_pop)
  );

  logic [3:0]   port_space;
  logic [3:0]   carry_busy;
  logic [3:0][5:0] carry_limit;
  logic [3:0][1:0] carry_quarter;
  logic [3:0]   port_idle;
  logic         op_write;
  logic [1:0]   op_port;
  logic [511:0] op_data;
  logic [5:0]   op_shift;
  logic [11:0]  op_frame_pos;
  logic [6:0]   op_frame_end;
  logic [5:0]   op_pos;
  logic [6:0]   op_end;
  logic [6:0]   op_count;
  logic         op_close;
  logic         op_abort;
  logic [11:0]  op_segment_length;
  logic         op_segment_first;
  logic         op_segment_last;
  logic         capture_first;
  logic         capture_second;
  logic         decode_valid;
  logic [1:0]   decode_port;
  logic         decode_tcp;
  logic [6:0]   decode_header_length;
  logic [5:0]   decode_ip_length;
  logic [15:0]  decode_id;
  logic [31:0]  decode_seq;
  logic [7:0]   decode_offset_byte;
  logic [7:0]   decode_flags;
  logic         decode_keep_id;
  logic         decode_keep_seq;

  seg_control u_control (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .cfg_mtu              (cfg_mtu),
    .cfg_mss              (cfg_mss),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_length          (head_length),
    .head_last            (head_last),
    .head_port            (head_port),
    .head_pop             (head_pop),
    .port_space           (port_space),
    .carry_busy           (carry_busy),
    .carry_limit          (carry_limit),
    .carry_quarter        (carry_quarter),
    .port_idle            (port_idle),
    .op_write             (op_write),
    .op_port              (op_port),
    .op_data              (op_data),
    .op_shift             (op_shift),
    .op_frame_pos         (op_frame_pos),
    .op_frame_end         (op_frame_end),
    .op_pos               (op_pos),
    .op_end               (op_end),
    .op_count             (op_count),
    .op_close             (op_close),
    .op_abort             (op_abort),
    .op_segment_length    (op_segment_length),
    .op_segment_first     (op_segment_first),
    .op_segment_last      (op_segment_last),
    .capture_first        (capture_first),
    .capture_second       (capture_second),
    .decode_valid         (decode_valid),
    .decode_port          (decode_port),
    .decode_tcp           (decode_tcp),
    .decode_header_length (decode_header_length),
    .decode_ip_length     (decode_ip_length),
    .decode_id            (decode_id),
    .decode_seq           (decode_seq),
    .decode_offset_byte   (decode_offset_byte),
    .decode_flags         (decode_flags),
    .decode_keep_id       (decode_keep_id),
    .decode_keep_seq      (decode_keep_seq),
    .stat_s_datagram      (stat_s_datagram),
    .stat_tx_mtu_drop     (stat_tx_mtu_drop)
  );

  // ===========================================================================
  // Rotation and payload sum
  // ===========================================================================

  logic [511:0] rotated_data;
  logic [63:0]  current_bytes;
  logic [63:0]  carry_bytes;

  seg_rotate u_rotate (
    .in_data       (op_data),
    .shift         (op_shift[3:0]),
    .out_data      (rotated_data),
    .offset        (op_frame_pos[5:0]),
    .range_end     (op_frame_end),
    .quarter       (op_shift[5:4]),
    .current_bytes (current_bytes),
    .carry_bytes   (carry_bytes)
  );

  logic        sum_push;
  logic [1:0]  sum_port;
  logic [15:0] sum_value;

  seg_sum u_sum (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .op_write          (op_write),
    .op_port           (op_port),
    .op_data           (op_data),
    .op_pos            (op_pos),
    .op_end            (op_end),
    .op_swap           (op_shift[0]),
    .op_close          (op_close),
    .sum_push          (sum_push),
    .sum_port          (sum_port),
    .sum_value         (sum_value)
  );

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic [3:0]        segment_waiting;
  logic [3:0]        header_request;
  logic [3:0][15:0]  segment_sum;
  logic [3:0]        segment_summed;
  logic [3:0][11:0]  segment_length;
  logic [3:0]        segment_first;
  logic [3:0]        segment_last;
  logic [3:0]        header_grant;
  logic [127:0]      header_data;
  logic [15:0]       header_keep;
  logic [2:0]        header_beat;
  logic              header_final;
  logic [11:0]       header_frame_length;
  logic [3:0]        header_taken;

  for (genvar port = 0; port < 4; port++) begin : g_port
    seg_port_out u_port_out (
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .write_valid         (op_write & (op_port == 2'(port))),
      .write_data          (rotated_data),
      .write_frame_pos     (op_frame_pos),
      .write_frame_end     (op_frame_end),
      .write_quarter       (op_shift[5:4]),
      .write_current_bytes (current_bytes),
      .write_carry_bytes   (carry_bytes),
      .write_count         (op_count),
      .write_close         (op_close),
      .write_space         (port_space[port]),
      .carry_busy          (carry_busy[port]),
      .carry_limit         (carry_limit[port]),
      .carry_quarter       (carry_quarter[port]),
      .port_idle           (port_idle[port]),
      .close_length        (op_segment_length),
      .close_first         (op_segment_first),
      .close_last          (op_segment_last),
      .close_abort         (op_abort),
      .sum_push            (sum_push & (sum_port == 2'(port))),
      .sum_value           (sum_value),
      .segment_waiting     (segment_waiting[port]),
      .header_request      (header_request[port]),
      .segment_sum         (segment_sum[port]),
      .segment_summed      (segment_summed[port]),
      .segment_length      (segment_length[port]),
      .segment_first       (segment_first[port]),
      .segment_last        (segment_last[port]),
      .header_grant        (header_grant[port]),
      .header_data         (header_data),
      .header_keep         (header_keep),
      .header_beat         (header_beat),
      .header_final        (header_final),
      .header_frame_length (header_frame_length),
      .header_taken        (header_taken[port]),
      .txs_valid           (txs_valid[port]),
      .txs_ready           (txs_ready[port]),
      .txs_data            (txs_data[port]),
      .txs_keep            (txs_keep[port]),
      .txs_hdr             (txs_hdr[port]),
      .txs_index           (txs_index[port]),
      .txs_last            (txs_last[port]),
      .txs_len             (txs_len[port])
    );
  end

  // ===========================================================================
  // Header former
  // ===========================================================================

  seg_header u_header (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .capture_first        (capture_first),
    .capture_second       (capture_second),
    .capture_port         (op_port),
    .capture_data         (op_data),
    .decode_valid         (decode_valid),
    .decode_port          (decode_port),
    .decode_tcp           (decode_tcp),
    .decode_header_length (decode_header_length),
    .decode_ip_length     (decode_ip_length),
    .decode_id            (decode_id),
    .decode_seq           (decode_seq),
    .decode_offset_byte   (decode_offset_byte),
    .decode_flags         (decode_flags),
    .decode_keep_id       (decode_keep_id),
    .decode_keep_seq      (decode_keep_seq),
    .segment_waiting      (segment_waiting),
    .header_request       (header_request),
    .segment_sum          (segment_sum),
    .segment_summed       (segment_summed),
    .segment_length       (segment_length),
    .segment_first        (segment_first),
    .segment_last         (segment_last),
    .header_grant         (header_grant),
    .header_data          (header_data),
    .header_keep          (header_keep),
    .header_beat          (header_beat),
    .header_final         (header_final),
    .header_frame_length  (header_frame_length),
    .header_taken         (header_taken)
  );

endmodule
