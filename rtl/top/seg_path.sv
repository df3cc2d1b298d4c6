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
  logic         stall;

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

  logic [3:0]   header_busy;
  logic         prepare_valid;
  logic [1:0]   prepare_port;
  logic [11:0]  prepare_length;
  logic         prepare_first;
  logic         prepare_last;
  logic         close_issue;
  logic [1:0]   close_port;
  logic         capture_first;
  logic         capture_second;
  logic [1:0]   capture_port;
  logic [511:0] capture_data;
  logic         decode_valid;
  logic         decode_tcp;
  logic [6:0]   decode_header_length;
  logic [5:0]   decode_ip_length;
  logic [15:0]  decode_id;
  logic [31:0]  decode_seq;
  logic [7:0]   decode_flags;

  logic         op_valid;
  logic [1:0]   op_port;
  logic [511:0] op_data;
  logic [63:0]  op_mask;
  logic [5:0]   op_shift;
  logic [11:0]  op_frame_pos;
  logic [6:0]   op_count;
  logic         op_segment_start;
  logic         op_close;
  logic         op_overrun;
  logic [11:0]  op_segment_length;
  logic         op_segment_first;
  logic         op_segment_last;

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
    .stall                (stall),
    .prepare_valid        (prepare_valid),
    .prepare_port         (prepare_port),
    .prepare_length       (prepare_length),
    .prepare_first        (prepare_first),
    .prepare_last         (prepare_last),
    .header_busy          (header_busy),
    .close_issue          (close_issue),
    .close_port           (close_port),
    .capture_first        (capture_first),
    .capture_second       (capture_second),
    .capture_port         (capture_port),
    .capture_data         (capture_data),
    .decode_valid         (decode_valid),
    .decode_tcp           (decode_tcp),
    .decode_header_length (decode_header_length),
    .decode_ip_length     (decode_ip_length),
    .decode_id            (decode_id),
    .decode_seq           (decode_seq),
    .decode_flags         (decode_flags),
    .op_valid             (op_valid),
    .op_port              (op_port),
    .op_data              (op_data),
    .op_mask              (op_mask),
    .op_shift             (op_shift),
    .op_frame_pos         (op_frame_pos),
    .op_count             (op_count),
    .op_segment_start     (op_segment_start),
    .op_close             (op_close),
    .op_overrun             (op_overrun),
    .op_segment_length    (op_segment_length),
    .op_segment_first     (op_segment_first),
    .op_segment_last      (op_segment_last),
    .stat_s_datagram      (stat_s_datagram),
    .stat_tx_mtu_drop     (stat_tx_mtu_drop)
  );

  // ===========================================================================
  // Rotation
  // ===========================================================================

  typedef struct packed {
    logic [1:0]  port;
    logic [11:0] frame_pos;
    logic [6:0]  count;
    logic        segment_start;
    logic        close;
    logic        overrun;
    logic [11:0] segment_length;
    logic        segment_first;
    logic        segment_last;
  } side_t;

  logic         rotated_valid;
  logic [511:0] rotated_data;
  logic [63:0]  rotated_mask;
  side_t        rotated_side;

  seg_rotate u_rotate (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .stall      (stall),
    .in_valid   (op_valid),
    .in_data    (op_data),
    .in_mask    (op_mask),
    .in_shift   (op_shift),
    .out_valid  (rotated_valid),
    .out_data   (rotated_data),
    .out_mask   (rotated_mask)
  );

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      rotated_side <= '{op_port, op_frame_pos, op_count, op_segment_start, op_close, op_overrun,
                        op_segment_length, op_segment_first, op_segment_last};
    end
  end

  // ===========================================================================
  // Port rings
  // ===========================================================================

  logic [3:0]            write_blocked;
  logic [3:0]            header_ready;
  logic [3:0]            header_skip;
  logic [3:0][6:0]       header_end;
  logic [3:0][11:0]      frame_length;
  logic [3:0][2:0]       header_beat;
  logic [3:0][127:0]     header_data;
  logic [3:0]            header_done;

  // A write into a slot still waiting to leave holds the whole pipeline
  assign stall = rotated_valid & write_blocked[rotated_side.port];

  for (genvar port = 0; port < 4; port++) begin : g_port
    seg_port_out u_port_out (
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .write_valid         (rotated_valid & (rotated_side.port == 2'(port))),
      .write_data          (rotated_data),
      .write_mask          (rotated_mask),
      .write_frame_pos     (rotated_side.frame_pos),
      .write_count         (rotated_side.count),
      .write_segment_start (rotated_side.segment_start),
      .write_close         (rotated_side.close),
      .write_blocked       (write_blocked[port]),
      .header_ready        (header_ready[port]),
      .header_skip         (header_skip[port]),
      .header_end          (header_end[port]),
      .frame_length        (frame_length[port]),
      .header_beat         (header_beat[port]),
      .header_data         (header_data[port]),
      .header_done         (header_done[port]),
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
  // Payload sum
  // ===========================================================================

  typedef struct packed {
    logic [1:0]  port;
    logic        close;
    logic        overrun;
    logic [11:0] segment_length;
    logic        segment_first;
    logic        segment_last;
  } close_t;

  logic [15:0] beat_sum;
  logic        summing_valid;
  close_t      summing_side;
  logic        summed_valid;
  close_t      summed_side;

  seg_sum u_sum (
    .core_clk (core_clk),
    .data     (rotated_data),
    .mask     (rotated_mask),
    .sum      (beat_sum)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      summing_valid <= 1'b0;
      summed_valid  <= 1'b0;
    end else begin
      summing_valid <= rotated_valid & ~stall;
      summed_valid  <= summing_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    summing_side <= '{rotated_side.port, rotated_side.close, rotated_side.overrun,
                      rotated_side.segment_length, rotated_side.segment_first, rotated_side.segment_last};
    summed_side  <= summing_side;
  end

  // ===========================================================================
  // Header rewrite
  // ===========================================================================

  seg_header u_header (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .capture_first        (capture_first),
    .capture_second       (capture_second),
    .capture_port         (capture_port),
    .capture_data         (capture_data),
    .decode_valid         (decode_valid),
    .decode_tcp           (decode_tcp),
    .decode_header_length (decode_header_length),
    .decode_ip_length     (decode_ip_length),
    .decode_id            (decode_id),
    .decode_seq           (decode_seq),
    .decode_flags         (decode_flags),
    .prepare_valid        (prepare_valid),
    .prepare_port         (prepare_port),
    .prepare_length       (prepare_length),
    .prepare_first        (prepare_first),
    .prepare_last         (prepare_last),
    .close_issue          (close_issue),
    .close_port           (close_port),
    .header_busy          (header_busy),
    .sum_valid            (summed_valid),
    .sum_port             (summed_side.port),
    .sum_value            (beat_sum),
    .sum_close            (summed_side.close),
    .sum_abort            (summed_side.overrun),
    .sum_segment_length   (summed_side.segment_length),
    .sum_first            (summed_side.segment_first),
    .sum_last             (summed_side.segment_last),
    .header_ready         (header_ready),
    .header_skip          (header_skip),
    .header_end           (header_end),
    .frame_length         (frame_length),
    .header_beat          (header_beat),
    .header_data          (header_data),
    .header_done          (header_done)
  );

endmodule
