// ---------------------------------------------------------------------------
// seg_header.sv
// Captured headers and the shared segment header former
// ---------------------------------------------------------------------------

module seg_header (
  input  logic                core_clk,
  input  logic                core_rst_n,

  // Capture and fields of each datagram
  input  logic                capture_first,
  input  logic                capture_second,
  input  logic [1:0]          capture_port,
  input  logic [511:0]        capture_data,
  input  logic                decode_valid,
  input  logic [1:0]          decode_port,
  input  logic                decode_tcp,
  input  logic [6:0]          decode_header_length,
  input  logic [5:0]          decode_ip_length,
  input  logic [15:0]         decode_id,
  input  logic [31:0]         decode_seq,
  input  logic [7:0]          decode_offset_byte,
  input  logic [7:0]          decode_flags,
  input  logic                decode_keep_id,
  input  logic                decode_keep_seq,

  // Closed segments waiting at each port
  input  logic [3:0]          segment_waiting,
  input  logic [3:0]          header_request,
  input  logic [3:0][15:0]    segment_sum,
  input  logic [3:0]          segment_summed,
  input  logic [3:0][11:0]    segment_length,
  input  logic [3:0]          segment_first,
  input  logic [3:0]          segment_last,

  // Header beats to the port that holds the grant
  output logic [3:0]          header_grant,
  output logic [127:0]        header_data,
  output logic [15:0]         header_keep,
  output logic [2:0]          header_beat,
  output logic                header_final,
  output logic [11:0]         header_frame_length,
  input  logic [3:0]          header_taken
);

  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_CWR = 8'h80;

  // The end-around carry selects between two adds made side by side
  function automatic logic [15:0] add_ones(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    logic [15:0] total_plus;
    total      = {1'b0, a} + {1'b0, b};
    total_plus = a + b + 16'd1;
    return total[16] ? total_plus : total[15:0];
  endfunction

  function automatic logic [15:0] fold(input logic [23:0] value);
    logic [16:0] once;
    logic [15:0] once_plus;
    once      = {1'b0, value[15:0]} + {9'd0, value[23:16]};
    once_plus = value[15:0] + {8'd0, value[23:16]} + 16'd1;
    return once[16] ? once_plus : once[15:0];
  endfunction

  // Frame bytes 16*beat to 16*beat+15 of a captured header
  function automatic logic [15:0][7:0] image_beat(input logic [93:12][7:0] source, input logic [2:0] beat);
    logic [15:0][7:0] bytes;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      bytes[byte_index] = 8'h00;
      for (int candidate = 0; candidate < 6; candidate++) begin
        if ((beat == 3'(candidate)) & (16*candidate + byte_index >= 12) & (16*candidate + byte_index <= 93)) begin
          bytes[byte_index] = source[16*candidate + byte_index];
        end
      end
    end
    return bytes;
  endfunction

  // ===========================================================================
  // Captured headers
  // ===========================================================================

  // Frame bytes 12 to 93 of each port. The EtherType comes from datagram
  // bytes 0 and 1, and from frame byte 14 on, frame byte f is datagram byte
  // f - 10, so every byte has a single source.
  logic [3:0][93:12][7:0] image;

  for (genvar port = 0; port < 4; port++) begin : g_image
    for (genvar frame_byte = 12; frame_byte < 94; frame_byte++) begin : g_byte
      if (frame_byte < 14) begin : g_ethertype
        always_ff @(posedge core_clk) begin
          if (capture_first & (capture_port == 2'(port))) begin
            image[port][frame_byte] <= capture_data[8*(frame_byte - 12) +: 8];
          end
        end
      end else if (frame_byte < 74) begin : g_first
        always_ff @(posedge core_clk) begin
          if (capture_first & (capture_port == 2'(port))) begin
            image[port][frame_byte] <= capture_data[8*(frame_byte - 10) +: 8];
          end
        end
      end else begin : g_second
        always_ff @(posedge core_clk) begin
          if (capture_second & (capture_port == 2'(port))) begin
            image[port][frame_byte] <= capture_data[8*(frame_byte - 74) +: 8];
          end
        end
      end
    end
  end

  // ===========================================================================
  // Datagram fields
  // ===========================================================================

  logic [3:0]       field_tcp;
  logic [3:0][6:0]  field_header_length;
  logic [3:0][5:0]  field_ip_length;
  logic [3:0][15:0] field_id;
  logic [3:0][31:0] field_seq;
  logic [3:0][7:0]  field_offset_byte;
  logic [3:0][7:0]  field_flags;
  logic [3:0]       base_valid;
  logic [3:0]       base_ready;
  logic [3:0][20:0] ip_base;
  logic [3:0][20:0] tcp_base;

  // ===========================================================================
  // Former
  // ===========================================================================

  typedef enum logic [2:0] {
    FORMER_IDLE,
    FORMER_BASE,
    FORMER_DRAIN,
    FORMER_SELECT,
    FORMER_SUM,
    FORMER_FOLD,
    FORMER_EMIT
  } former_state_t;

  former_state_t state;
  logic [1:0]    former_port;
  logic [3:0]    former_select;
  logic [2:0]    former_beat;
  logic [1:0]    drain_count;
  logic [1:0]    last_port;

  // Ports at their header go first, then the preparation of the oldest
  // closed segment of a port, each in round robin. The constant part of
  // the checksums is summed as soon as the header has been captured.
  logic [3:0] prepared;
  logic [3:0] sum_settled;
  logic [3:0] emit_request;
  logic [3:0] prepare_request;
  logic       emit_found;
  logic [1:0] emit_port;
  logic       prepare_found;
  logic [1:0] prepare_port;

  // The ports' header requests come through a register, which keeps their
  // buffer logic out of the grant decision for one cycle of latency
  logic [3:0] header_waiting;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      header_waiting <= '0;
    end else begin
      header_waiting <= header_request;
    end
  end

  assign emit_request    = header_waiting & prepared & segment_summed & sum_settled;
  assign prepare_request = (segment_waiting & ~prepared & (~field_tcp | base_valid | base_ready))
                         | (field_tcp & base_ready & ~base_valid);

  always_comb begin
    emit_found    = 1'b0;
    emit_port     = '0;
    prepare_found = 1'b0;
    prepare_port  = '0;
    for (int step = 4; step >= 1; step--) begin
      if (emit_request[2'(last_port + 2'(step))]) begin
        emit_found = 1'b1;
        emit_port  = 2'(last_port + 2'(step));
      end
      if (prepare_request[2'(last_port + 2'(step))]) begin
        prepare_found = 1'b1;
        prepare_port  = 2'(last_port + 2'(step));
      end
    end
  end

  logic [93:12][7:0] former_image;
  logic [15:0][7:0]  selected;
  logic [6:0]        port_header_length;
  logic [5:0]        port_ip_length;
  logic [6:0]        tcp_start;

  // The image select is a one-hot copy of the former port, because the
  // decode of the encoded port in front of its 656 selects missed timing
  always_comb begin
    former_image = '0;
    for (int port = 0; port < 4; port++) begin
      former_image = former_image | ({$bits(former_image){former_select[port]}} & image[port]);
    end
  end

  assign selected           = image_beat(former_image, former_beat);
  assign port_header_length = field_header_length[former_port];
  assign port_ip_length     = field_ip_length[former_port];
  assign tcp_start          = 7'd14 + {1'b0, port_ip_length};

  // ===========================================================================
  // Constant part of the checksums
  // ===========================================================================

  // Once per datagram the captured header is summed, less the fields that
  // change per segment: total length, identification and checksum of the
  // IP header, and sequence, offset and flags word and checksum of TCP. The
  // addresses of the pseudo-header join the TCP sum.
  logic [7:0]        ip_word;
  logic [7:0]        tcp_word;
  logic [15:0][7:0]  base_bytes;
  logic [7:0]        base_ip_word;
  logic [7:0]        base_tcp_word;
  logic              base_bytes_valid;
  logic [1:0][17:0]  ip_half;
  logic [1:0][17:0]  tcp_half;
  logic              half_valid;
  logic [18:0]       ip_part;
  logic [18:0]       tcp_part;
  logic              part_valid;

  always_comb begin
    logic [7:0] frame_byte;
    for (int word = 0; word < 8; word++) begin
      frame_byte     = {1'b0, former_beat, 4'd0} + 8'(2*word);
      ip_word[word]  = (frame_byte >= 8'd14) & (frame_byte < 8'd14 + {2'd0, port_ip_length})
                     & (frame_byte != 8'd16) & (frame_byte != 8'd18) & (frame_byte != 8'd24);
      tcp_word[word] = ((frame_byte >= {1'b0, tcp_start}) & (frame_byte < 8'd14 + {1'b0, port_header_length})
                        & (frame_byte != {1'b0, tcp_start} + 8'd4) & (frame_byte != {1'b0, tcp_start} + 8'd6)
                        & (frame_byte != {1'b0, tcp_start} + 8'd12) & (frame_byte != {1'b0, tcp_start} + 8'd16))
                     | ((frame_byte >= 8'd26) & (frame_byte < 8'd34));
    end
  end

  // Masked words first, so that the eight-word sums map to adder trees
  logic [7:0][15:0] ip_terms;
  logic [7:0][15:0] tcp_terms;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      ip_terms[word]  = base_ip_word[word] ? {base_bytes[2*word], base_bytes[2*word + 1]} : 16'h0000;
      tcp_terms[word] = base_tcp_word[word] ? {base_bytes[2*word], base_bytes[2*word + 1]} : 16'h0000;
    end
  end

  // Each beat is summed in two halves of four words, then the halves
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      base_bytes_valid <= 1'b0;
      half_valid       <= 1'b0;
      part_valid       <= 1'b0;
    end else begin
      base_bytes_valid <= state == FORMER_BASE;
      half_valid       <= base_bytes_valid;
      part_valid       <= half_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    base_bytes    <= selected;
    base_ip_word  <= ip_word;
    base_tcp_word <= tcp_word;
    for (int half = 0; half < 2; half++) begin
      ip_half[half]  <= 18'(ip_terms[4*half])      + 18'(ip_terms[4*half + 1])
                      + 18'(ip_terms[4*half + 2])  + 18'(ip_terms[4*half + 3]);
      tcp_half[half] <= 18'(tcp_terms[4*half])     + 18'(tcp_terms[4*half + 1])
                      + 18'(tcp_terms[4*half + 2]) + 18'(tcp_terms[4*half + 3]);
    end
    ip_part       <= 19'(ip_half[0]) + 19'(ip_half[1]);
    tcp_part      <= 19'(tcp_half[0]) + 19'(tcp_half[1]);
  end

  // ===========================================================================
  // Segment fields and checksums
  // ===========================================================================

  logic [15:0] total_length;
  logic [15:0] tcp_length;
  logic [7:0]  segment_flags;
  logic [15:0] flags_word;
  logic [31:0] port_seq;
  logic [15:0] port_id;
  logic [11:0] port_segment_length;

  assign port_seq            = field_seq[former_port];
  assign port_id             = field_id[former_port];
  assign port_segment_length = segment_length[former_port];
  assign total_length        = {9'd0, port_header_length} + {4'd0, port_segment_length};
  assign tcp_length          = total_length - {10'd0, port_ip_length};
  assign segment_flags       = field_flags[former_port]
                             & ~(segment_last[former_port] ? 8'h00 : (FLAG_FIN | FLAG_PSH))
                             & ~(segment_first[former_port] ? 8'h00 : FLAG_CWR);
  assign flags_word          = {field_offset_byte[former_port], segment_flags};

  logic [22:0]      ip_total;
  logic [23:0]      tcp_total;
  logic [3:0][15:0] ip_checksum;
  logic [3:0][15:0] tcp_checksum;
  logic [6:0]       header_end;
  logic [2:0]       last_beat;

  assign header_end          = 7'd14 + port_header_length;
  assign last_beat           = 3'((7'd13 + port_header_length) >> 4);
  assign header_frame_length = 12'd14 + {5'd0, port_header_length} + port_segment_length;

  // The terms of the port are registered one cycle ahead of the sums
  logic [20:0] term_ip_base;
  logic [20:0] term_tcp_base;
  logic [15:0] term_total_length;
  logic [15:0] term_tcp_length;
  logic [15:0] term_id;
  logic [31:0] term_seq;
  logic [15:0] term_flags_word;

  always_ff @(posedge core_clk) begin
    if (state == FORMER_SELECT) begin
      term_ip_base      <= ip_base[former_port];
      term_tcp_base     <= tcp_base[former_port];
      term_total_length <= total_length;
      term_tcp_length   <= tcp_length;
      term_id           <= port_id;
      term_seq          <= port_seq;
      term_flags_word   <= flags_word;
    end
    if (state == FORMER_SUM) begin
      ip_total  <= 23'(term_ip_base) + 23'(term_total_length) + 23'(term_id);
      tcp_total <= 24'(term_tcp_base) + 24'(term_tcp_length) + 24'(term_seq[31:16])
                 + 24'(term_seq[15:0]) + 24'(term_flags_word);
    end
  end

  // The TCP checksum is prepared without the payload, whose sum may still
  // be on its way, and is finished in a register of its own.
  logic [3:0][15:0] tcp_partial;

  for (genvar port = 0; port < 4; port++) begin : g_checksum
    always_ff @(posedge core_clk) begin
      if ((state == FORMER_FOLD) & (former_port == 2'(port))) begin
        ip_checksum[port] <= ~fold({1'b0, ip_total});
        tcp_partial[port] <= fold(tcp_total);
      end
      tcp_checksum[port] <= ~add_ones(tcp_partial[port], segment_sum[port]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_settled <= '0;
    end else begin
      sum_settled <= segment_summed;
    end
  end

  // ===========================================================================
  // Header beats
  // ===========================================================================

  logic        former_tcp;
  logic [15:0] port_ip_checksum;
  logic [15:0] port_tcp_checksum;

  assign former_tcp        = field_tcp[former_port];
  assign port_ip_checksum  = ip_checksum[former_port];
  assign port_tcp_checksum = tcp_checksum[former_port];

  assign header_beat  = former_beat;
  assign header_final = former_beat == last_beat;

  always_comb begin
    logic [7:0] frame_byte;
    logic [7:0] tcp_offset;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      frame_byte = {1'b0, former_beat, 4'd0} + 8'(byte_index);
      tcp_offset = frame_byte - {1'b0, tcp_start};
      header_data[8*byte_index +: 8] = selected[byte_index];
      if (former_tcp) begin
        case (frame_byte)
          8'd16:   header_data[8*byte_index +: 8] = total_length[15:8];
          8'd17:   header_data[8*byte_index +: 8] = total_length[7:0];
          8'd18:   header_data[8*byte_index +: 8] = port_id[15:8];
          8'd19:   header_data[8*byte_index +: 8] = port_id[7:0];
          8'd24:   header_data[8*byte_index +: 8] = port_ip_checksum[15:8];
          8'd25:   header_data[8*byte_index +: 8] = port_ip_checksum[7:0];
          default: ;
        endcase
        case (tcp_offset)
          8'd4:    header_data[8*byte_index +: 8] = port_seq[31:24];
          8'd5:    header_data[8*byte_index +: 8] = port_seq[23:16];
          8'd6:    header_data[8*byte_index +: 8] = port_seq[15:8];
          8'd7:    header_data[8*byte_index +: 8] = port_seq[7:0];
          8'd13:   header_data[8*byte_index +: 8] = segment_flags;
          8'd16:   header_data[8*byte_index +: 8] = port_tcp_checksum[15:8];
          8'd17:   header_data[8*byte_index +: 8] = port_tcp_checksum[7:0];
          default: ;
        endcase
      end
      header_keep[byte_index] = (frame_byte >= 8'd12) & (frame_byte < {1'b0, header_end});
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_grant
    assign header_grant[port] = (state == FORMER_EMIT) & (former_port == 2'(port));
  end

  logic former_done;

  assign former_done = (state == FORMER_EMIT) & header_taken[former_port] & header_final;

  // ===========================================================================
  // Former sequence
  // ===========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state         <= FORMER_IDLE;
      former_port   <= '0;
      former_select <= 4'b0001;
      former_beat   <= '0;
      drain_count   <= '0;
      last_port     <= 2'd3;
    end else begin
      case (state)
        FORMER_IDLE: begin
          former_beat <= '0;
          if (emit_found) begin
            former_port   <= emit_port;
            former_select <= 4'(1) << emit_port;
            last_port     <= emit_port;
            state         <= FORMER_EMIT;
          end else if (prepare_found) begin
            former_port   <= prepare_port;
            former_select <= 4'(1) << prepare_port;
            last_port     <= prepare_port;
            if (field_tcp[prepare_port] & ~base_valid[prepare_port]) begin
              state <= FORMER_BASE;
            end else begin
              state <= FORMER_SELECT;
            end
          end
        end

        FORMER_BASE: begin
          if (former_beat == 3'd5) begin
            former_beat <= '0;
            drain_count <= '0;
            state       <= FORMER_DRAIN;
          end else begin
            former_beat <= former_beat + 3'd1;
          end
        end

        // The last beat's sum reaches its port three cycles after the beat
        FORMER_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            if (segment_waiting[former_port] & ~prepared[former_port]) begin
              state <= FORMER_SELECT;
            end else begin
              state <= FORMER_IDLE;
            end
          end
        end

        FORMER_SELECT: begin
          state <= FORMER_SUM;
        end

        FORMER_SUM: begin
          state <= FORMER_FOLD;
        end

        // A port already waiting at its header is served at once. Its TCP
        // checksum is finished before beat 3, the first that carries it.
        FORMER_FOLD: begin
          former_beat <= '0;
          if (header_waiting[former_port] & segment_summed[former_port]) begin
            state <= FORMER_EMIT;
          end else begin
            state <= FORMER_IDLE;
          end
        end

        default: begin
          if (former_done) begin
            state <= FORMER_IDLE;
          end else if (header_taken[former_port]) begin
            former_beat <= former_beat + 3'd1;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Per-port field updates
  // ===========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prepared <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if ((state == FORMER_FOLD) & (former_port == 2'(port))) begin
          prepared[port] <= 1'b1;
        end else if (former_done & (former_port == 2'(port))) begin
          prepared[port] <= 1'b0;
        end
      end
    end
  end

  // A header over 60 bytes is complete only with its second capture
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      base_ready <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (decode_valid & (decode_port == 2'(port))) begin
          base_ready[port] <= decode_header_length <= 7'd60;
        end else if (capture_second & (capture_port == 2'(port))) begin
          base_ready[port] <= 1'b1;
        end
      end
    end
  end

  // A port's identification and sequence advance in the cycle after its
  // last header beat. The former is idle then and the port is not prepared,
  // so neither is read before the update.
  logic        advance_valid;
  logic [1:0]  advance_port;
  logic [11:0] advance_length;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= former_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (former_done) begin
      advance_port   <= former_port;
      advance_length <= port_segment_length;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_fields
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        field_tcp[port]           <= 1'b0;
        field_header_length[port] <= '0;
        field_ip_length[port]     <= '0;
        field_id[port]            <= '0;
        field_seq[port]           <= '0;
        field_offset_byte[port]   <= '0;
        field_flags[port]         <= '0;
        base_valid[port]          <= 1'b0;
        ip_base[port]             <= '0;
        tcp_base[port]            <= '0;
      end else if (decode_valid & (decode_port == 2'(port))) begin
        field_tcp[port]           <= decode_tcp;
        field_header_length[port] <= decode_header_length;
        field_ip_length[port]     <= decode_ip_length;
        field_offset_byte[port]   <= decode_offset_byte;
        field_flags[port]         <= decode_flags;
        base_valid[port]          <= 1'b0;
        ip_base[port]             <= '0;
        tcp_base[port]            <= 21'd6;

        // The second part of a split decode keeps what the first part took
        // from the first beat
        if (!decode_keep_id) begin
          field_id[port] <= decode_id;
        end
        if (!decode_keep_seq) begin
          field_seq[port] <= decode_seq;
        end
      end else begin
        if ((former_port == 2'(port)) & part_valid) begin
          ip_base[port]  <= ip_base[port] + 21'(ip_part);
          tcp_base[port] <= tcp_base[port] + 21'(tcp_part);
        end
        if ((former_port == 2'(port)) & (state == FORMER_DRAIN) & (drain_count == 2'd2)) begin
          base_valid[port] <= 1'b1;
        end
        if (advance_valid & (advance_port == 2'(port))) begin
          field_id[port]  <= field_id[port] + 16'd1;
          field_seq[port] <= field_seq[port] + {20'd0, advance_length};
        end
      end
    end
  end

  always_ff @(posedge core_clk) if (core_rst_n) begin
    assert (former_select == 4'(1) << former_port)
      else $error("seg_header: one-hot former port differs from the encoded one");
  end

endmodule
