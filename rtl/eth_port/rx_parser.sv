// ---------------------------------------------------------------------------
// rx_parser.sv
// Receive header parser and checksum check
// ---------------------------------------------------------------------------

module rx_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_active,

  input  logic         col_valid,
  input  logic         col_start,
  input  logic         col_cut,
  input  logic [127:0] col_data,
  input  logic [15:0]  col_ctrl,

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
  output logic         stat_rx_csum_error
);

  typedef struct packed {
    logic [3:0]  ihl;
    logic [6:0]  payload_start;
    logic [11:0] payload_length;
    logic [11:0] total_length;
    logic        ipv4_header;
    logic        tcp_header;
    logic        merge_header;
  } frame_info_t;

  function automatic logic [7:0] byte_of(input logic [127:0] beat, input int position);
    return beat[8*position +: 8];
  endfunction

  // Bytes of beat `index` that lie in stored bytes [from, to).
  function automatic logic [15:0] span(input logic [7:0] index, input logic [11:0] from,
                                       input logic [11:0] to);
    logic after_from;
    logic at_from;
    logic before_to;
    logic at_to;
    logic [15:0] bytes;
    after_from = index > from[11:4];
    at_from    = index == from[11:4];
    before_to  = index < to[11:4];
    at_to      = index == to[11:4];
    for (int b = 0; b < 16; b++) begin
      bytes[b] = (after_from | (at_from & (4'(b) >= from[3:0])))
               & (before_to  | (at_to   & (4'(b) <  to[3:0])));
    end
    return bytes;
  endfunction

  // ===========================================================================
  // Framing
  // ===========================================================================

  logic         load_valid;
  logic [127:0] load_data;
  logic [7:0]   load_index;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic [4:0]   beat_count;
  logic [7:0]   beat_index;
  logic         beat_first;
  logic         beat_last;
  logic         beat_err;

  rx_framer u_framer (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_active  (rx_active),
    .col_valid  (col_valid),
    .col_start  (col_start),
    .col_cut    (col_cut),
    .col_data   (col_data),
    .col_ctrl   (col_ctrl),
    .load_valid (load_valid),
    .load_data  (load_data),
    .load_index (load_index),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_count (beat_count),
    .beat_index (beat_index),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_err   (beat_err)
  );

  // ===========================================================================
  // Header capture
  // ===========================================================================

  // Fields are taken as a beat enters the framer's hold register, so they are
  // complete before that beat reaches the mask stage. The start column between
  // frames keeps the next frame's capture behind the last beat of this one.
  logic        type_ipv4;
  logic        version_4;
  logic [3:0]  ihl;
  logic        ecn_ce;
  logic        fragment;
  logic        protocol_tcp;
  logic [6:0]  header_end;
  logic [2:0]  offset_index;
  logic [1:0]  offset_select;
  logic [16:0] tcp_length;
  logic [16:0] pseudo_header;
  logic [11:0] packet_end;
  logic [11:0] total_length;
  logic [3:0]  data_offset;
  logic        flags_ack;
  logic [6:0]  payload_start;
  logic [11:0] payload_length;
  logic        timestamp_head;
  logic        timestamp_ok;

  logic [15:0] load_total;
  logic [3:0]  load_ihl;
  logic [4:0]  load_offset_word;
  logic [7:0]  load_flags_byte;
  logic [3:0]  load_data_offset;
  logic [16:0] load_payload_length;
  logic [7:0]  load_version_ihl;
  logic [1:0]  load_ecn;
  logic [5:0]  load_fragment_high;

  assign load_version_ihl   = byte_of(load_data, 6);
  assign load_ecn           = 2'(byte_of(load_data, 7));
  assign load_fragment_high = 6'(byte_of(load_data, 12));

  assign load_total       = {byte_of(load_data, 8), byte_of(load_data, 9)};
  assign load_ihl         = load_version_ihl[3:0];
  assign load_offset_word = 5'd4 + {1'b0, load_ihl};
  assign load_data_offset = load_data[32*offset_select + 20 +: 4];
  assign load_flags_byte  = load_data[32*offset_select + 24 +: 8];
  assign load_payload_length = tcp_length - {11'b0, load_data_offset, 2'b00};

  always_ff @(posedge clk) begin
    if (load_valid && load_index == 8'd0) begin
      type_ipv4     <= {byte_of(load_data, 4), byte_of(load_data, 5)} == 16'h0800;
      version_4     <= load_version_ihl[7:4] == 4'd4;
      ihl           <= load_ihl;
      ecn_ce        <= load_ecn == 2'b11;
      fragment      <= load_fragment_high[5] | ({load_fragment_high[4:0], byte_of(load_data, 13)} != 13'd0);
      protocol_tcp  <= byte_of(load_data, 15) == 8'd6;
      header_end    <= 7'd6 + {1'b0, load_ihl, 2'b00};
      offset_index  <= load_offset_word[4:2];
      offset_select <= load_offset_word[1:0];
      tcp_length    <= {1'b0, load_total} - {11'b0, load_ihl, 2'b00};
      pseudo_header <= {1'b0, load_total} - {11'b0, load_ihl, 2'b00} + 17'd6;
      packet_end    <= load_total > 16'd4089 ? 12'd4095 : load_total[11:0] + 12'd6;
      total_length  <= load_total > 16'd4095 ? 12'd4095 : load_total[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid && load_index == 8'd0) begin
      data_offset    <= 4'd0;
      flags_ack      <= 1'b0;
      payload_start  <= 7'd127;
      payload_length <= 12'd0;
    end else if (load_valid && load_index == {5'b0, offset_index}) begin
      data_offset   <= load_data_offset;
      flags_ack     <= load_flags_byte == 8'h10 || load_flags_byte == 8'h18;
      payload_start <= header_end + {1'b0, load_data_offset, 2'b00};
      if (load_payload_length[16]) begin
        payload_length <= 12'd0;
      end else if (load_payload_length[15:12] != 4'd0) begin
        payload_length <= 12'd4095;
      end else begin
        payload_length <= load_payload_length[11:0];
      end
    end
  end

  // NOP NOP and the timestamp kind and length, at stored bytes 46 to 49
  always_ff @(posedge clk) begin
    if (load_valid && load_index == 8'd0) begin
      timestamp_head <= 1'b0;
      timestamp_ok   <= 1'b0;
    end else if (load_valid && load_index == 8'd2) begin
      timestamp_head <= {byte_of(load_data, 14), byte_of(load_data, 15)} == 16'h0101;
    end else if (load_valid && load_index == 8'd3) begin
      timestamp_ok <= timestamp_head & ({byte_of(load_data, 0), byte_of(load_data, 1)} == 16'h080A);
    end
  end

  frame_info_t info;

  assign info.ihl            = ihl;
  assign info.payload_start  = payload_start;
  assign info.payload_length = payload_length;
  assign info.total_length   = total_length;
  assign info.ipv4_header    = type_ipv4 & version_4 & (ihl >= 4'd5) & ~tcp_length[16];
  assign info.tcp_header     = protocol_tcp & ~fragment;
  assign info.merge_header   = (ihl == 4'd5) & ~ecn_ce & flags_ack & (payload_length != 12'd0)
                             & ((data_offset == 4'd5) | ((data_offset == 4'd8) & timestamp_ok));

  // ===========================================================================
  // Stage 1: checksum masks
  // ===========================================================================

  // The TCP sum also covers the addresses (stored bytes 18 to 25) and starts
  // from protocol plus TCP length, which completes the pseudo-header.
  localparam logic [15:0] ADDRESS_BYTES = 16'h03FC;

  logic         m_valid;
  logic         m_first;
  logic         m_last;
  logic         m_err;
  logic [127:0] m_data;
  logic [15:0]  m_keep;
  logic [4:0]   m_count;
  logic [7:0]   m_index;
  frame_info_t  m_info;
  logic [11:0]  m_packet_end;
  logic [15:0]  m_ip_mask;
  logic [15:0]  m_tcp_mask;
  logic [15:0]  m_payload_mask;
  logic [16:0]  m_extra;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      m_first        <= beat_first;
      m_last         <= beat_last;
      m_err          <= beat_err;
      m_data         <= beat_data;
      m_keep         <= beat_keep;
      m_count        <= beat_count;
      m_index        <= beat_index;
      m_info         <= info;
      m_packet_end   <= packet_end;
      m_ip_mask      <= beat_keep & span(beat_index, 12'd6, {5'b0, header_end});
      m_tcp_mask     <= beat_keep & (span(beat_index, {5'b0, header_end}, packet_end)
                                     | (beat_index == 8'd1 ? ADDRESS_BYTES : 16'h0000));
      m_payload_mask <= beat_keep & span(beat_index, {5'b0, payload_start}, packet_end);
      m_extra        <= beat_first ? pseudo_header : 17'd0;
    end
  end

  // ===========================================================================
  // Stages 2 to 4: sums
  // ===========================================================================

  logic [15:0] ip_sum;
  logic [15:0] tcp_sum;
  logic [15:0] payload_sum;

  rx_checksum u_ip_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (m_valid),
    .first (m_first),
    .data  (m_data),
    .mask  (m_ip_mask),
    .extra (17'd0),
    .sum   (ip_sum)
  );

  rx_checksum u_tcp_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (m_valid),
    .first (m_first),
    .data  (m_data),
    .mask  (m_tcp_mask),
    .extra (m_extra),
    .sum   (tcp_sum)
  );

  rx_checksum u_payload_sum (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (m_valid),
    .first (m_first),
    .data  (m_data),
    .mask  (m_payload_mask),
    .extra (17'd0),
    .sum   (payload_sum)
  );

  // Beats wait beside the sums so that the last beat meets its descriptor.
  logic         s_valid;
  logic         s_first;
  logic         s_last;
  logic         s_err;
  logic [127:0] s_data;
  logic [15:0]  s_keep;
  logic [7:0]   s_index;
  frame_info_t  s_info;
  logic [11:0]  s_packet_end;
  logic [11:0]  s_length;

  logic         a_valid;
  logic         a_first;
  logic         a_last;
  logic         a_err;
  logic [127:0] a_data;
  logic [15:0]  a_keep;
  logic [7:0]   a_index;
  frame_info_t  a_info;
  logic [11:0]  a_length;
  logic         a_fits;
  logic [11:0]  a_other_length;

  logic         f_valid;
  logic         f_first;
  logic         f_last;
  logic         f_err;
  logic [127:0] f_data;
  logic [15:0]  f_keep;
  logic [7:0]   f_index;
  frame_info_t  f_info;
  logic [11:0]  f_length;
  logic         f_fits;
  logic [11:0]  f_other_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      a_valid <= 1'b0;
      f_valid <= 1'b0;
    end else begin
      s_valid <= m_valid;
      a_valid <= s_valid;
      f_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid) begin
      s_first      <= m_first;
      s_last       <= m_last;
      s_err        <= m_err;
      s_data       <= m_data;
      s_keep       <= m_keep;
      s_index      <= m_index;
      s_info       <= m_info;
      s_packet_end <= m_packet_end;
      s_length     <= {m_index, 4'b0000} + {7'b0, m_count};
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      a_first        <= s_first;
      a_last         <= s_last;
      a_err          <= s_err;
      a_data         <= s_data;
      a_keep         <= s_keep;
      a_index        <= s_index;
      a_info         <= s_info;
      a_length       <= s_length;
      a_fits         <= s_packet_end <= s_length;
      a_other_length <= s_length < 12'd6 ? 12'd0 : s_length - 12'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      f_first        <= a_first;
      f_last         <= a_last;
      f_err          <= a_err;
      f_data         <= a_data;
      f_keep         <= a_keep;
      f_index        <= a_index;
      f_info         <= a_info;
      f_length       <= a_length;
      f_fits         <= a_fits;
      f_other_length <= a_other_length;
    end
  end

  // ===========================================================================
  // Descriptor
  // ===========================================================================

  logic ipv4;
  logic tcp;
  logic csum_ok;
  logic frame_end;

  assign ipv4      = f_info.ipv4_header & f_fits;
  assign tcp       = ipv4 & f_info.tcp_header;
  assign csum_ok   = ~ipv4 | ((ip_sum == 16'hFFFF) & (~tcp | (tcp_sum == 16'hFFFF)));
  assign frame_end = f_valid & f_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxs_valid          <= 1'b0;
      rxs_first          <= 1'b0;
      rxs_last           <= 1'b0;
      rxs_err            <= 1'b0;
      rxs_csum_ok        <= 1'b0;
      rxs_ipv4           <= 1'b0;
      rxs_tcp            <= 1'b0;
      rxs_mergeable      <= 1'b0;
      stat_rx_frame      <= 1'b0;
      stat_rx_error      <= 1'b0;
      stat_rx_csum_error <= 1'b0;
    end else begin
      rxs_valid          <= f_valid;
      rxs_first          <= f_valid & f_first;
      rxs_last           <= frame_end;
      rxs_err            <= frame_end & f_err;
      stat_rx_frame      <= frame_end & ~f_err;
      stat_rx_error      <= frame_end & f_err;
      stat_rx_csum_error <= frame_end & ~f_err & ~csum_ok;
      if (frame_end) begin
        rxs_csum_ok   <= csum_ok;
        rxs_ipv4      <= ipv4;
        rxs_tcp       <= tcp;
        rxs_mergeable <= tcp & csum_ok & f_info.merge_header;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid) begin
      rxs_data <= f_data;
      rxs_keep <= f_keep;
    end
    if (frame_end) begin
      rxs_pay_offset <= f_info.payload_start;
      rxs_pay_len    <= tcp ? f_info.payload_length : 12'd0;
      rxs_pay_sum    <= tcp ? payload_sum : 16'd0;
      rxs_net_len    <= ipv4 ? f_info.total_length : f_other_length;
      rxs_len        <= f_length;
    end
  end

  // Fixed header fields
  always_ff @(posedge clk) begin
    if (f_valid && f_index == 8'd0) begin
      rxs_ethertype <= {byte_of(f_data, 4), byte_of(f_data, 5)};
    end
    if (f_valid && f_index == 8'd1) begin
      rxs_saddr <= {byte_of(f_data, 2), byte_of(f_data, 3), byte_of(f_data, 4), byte_of(f_data, 5)};
      rxs_daddr <= {byte_of(f_data, 6), byte_of(f_data, 7), byte_of(f_data, 8), byte_of(f_data, 9)};
    end
  end

  // TCP header bytes 0 to 15, behind the IP header and its options
  logic [7:0] tcp_byte [16];

  for (genvar k = 0; k < 16; k++) begin : g_tcp_byte
    if (k != 12) begin : g_used
      logic [6:0] position;

      assign position = 7'd6 + 7'(k) + {1'b0, f_info.ihl, 2'b00};

      always_ff @(posedge clk) begin
        if (f_valid && f_index == {5'b0, position[6:4]}) begin
          tcp_byte[k] <= f_data[8*position[3:0] +: 8];
        end
      end
    end
  end

  assign rxs_sport     = {tcp_byte[0], tcp_byte[1]};
  assign rxs_dport     = {tcp_byte[2], tcp_byte[3]};
  assign rxs_seq       = {tcp_byte[4], tcp_byte[5], tcp_byte[6], tcp_byte[7]};
  assign rxs_ack       = {tcp_byte[8], tcp_byte[9], tcp_byte[10], tcp_byte[11]};
  assign rxs_tcp_flags = tcp_byte[13];
  assign rxs_window    = {tcp_byte[14], tcp_byte[15]};

endmodule
