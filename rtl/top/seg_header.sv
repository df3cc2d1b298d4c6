// ---------------------------------------------------------------------------
// seg_header.sv
// Header capture and per-segment header rewrite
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
  input  logic                decode_tcp,
  input  logic [6:0]          decode_header_length,
  input  logic [5:0]          decode_ip_length,
  input  logic [15:0]         decode_id,
  input  logic [31:0]         decode_seq,
  input  logic [7:0]          decode_flags,

  // Segment starts and closes
  input  logic                prepare_valid,
  input  logic [1:0]          prepare_port,
  input  logic [11:0]         prepare_length,
  input  logic                prepare_first,
  input  logic                prepare_last,
  input  logic                close_issue,
  input  logic [1:0]          close_port,
  output logic [3:0]          header_busy,

  // Payload sums
  input  logic                sum_valid,
  input  logic [1:0]          sum_port,
  input  logic [15:0]         sum_value,
  input  logic                sum_close,
  input  logic                sum_abort,
  input  logic [11:0]         sum_segment_length,
  input  logic                sum_first,
  input  logic                sum_last,

  // Headers to the port sequencers
  output logic [3:0]          header_ready,
  output logic [3:0]          header_skip,
  output logic [3:0][6:0]     header_end,
  output logic [3:0][11:0]    frame_length,
  input  logic [3:0][2:0]     header_beat,
  output logic [3:0][127:0]   header_data,
  input  logic [3:0]          header_done
);

  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_CWR = 8'h80;

  function automatic logic [15:0] add_ones(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  function automatic logic [15:0] fold(input logic [21:0] value);
    logic [16:0] once;
    once = {1'b0, value[15:0]} + {11'd0, value[21:16]};
    return once[15:0] + {15'd0, once[16]};
  endfunction

  // ===========================================================================
  // Header images
  // ===========================================================================

  // Frame bytes 12 to 95 of each port in frame order. The EtherType comes
  // from datagram bytes 0 and 1, and from frame byte 14 on, frame byte f is
  // datagram byte f - 10.
  logic [3:0][95:12][7:0] image;
  logic [3:0]             port_tcp;
  logic [3:0][6:0]        port_header_length;
  logic [3:0][5:0]        port_ip_length;
  logic [3:0][15:0]       port_id;
  logic [3:0][31:0]       port_seq;
  logic [3:0][7:0]        port_flags;

  logic                   builder_write;
  logic [1:0]             builder_port;
  logic [2:0]             builder_beat;
  logic [15:0][7:0]       builder_bytes;

  always_ff @(posedge core_clk) begin
    if (capture_first) begin
      image[capture_port][12] <= capture_data[7:0];
      image[capture_port][13] <= capture_data[15:8];
      for (int frame_byte = 14; frame_byte < 74; frame_byte++) begin
        image[capture_port][frame_byte] <= capture_data[8*(frame_byte - 10) +: 8];
      end
    end
    if (capture_second) begin
      for (int frame_byte = 74; frame_byte < 96; frame_byte++) begin
        image[capture_port][frame_byte] <= capture_data[8*(frame_byte - 74) +: 8];
      end
    end
    if (builder_write) begin
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if (16*int'(builder_beat) + byte_index >= 12) begin
          image[builder_port][16*int'(builder_beat) + byte_index] <= builder_bytes[byte_index];
        end
      end
    end
  end

  function automatic logic [15:0][7:0] image_beat(input logic [95:12][7:0] source, input logic [2:0] beat);
    logic [15:0][7:0] bytes;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      bytes[byte_index] = 8'h00;
      for (int candidate = 0; candidate < 6; candidate++) begin
        if ((beat == 3'(candidate)) & (16*candidate + byte_index >= 12)) begin
          bytes[byte_index] = source[16*candidate + byte_index];
        end
      end
    end
    return bytes;
  endfunction

  for (genvar port = 0; port < 4; port++) begin : g_header_data
    assign header_data[port] = image_beat(image[port], header_beat[port]);
  end

  // ===========================================================================
  // Payload sum per segment
  // ===========================================================================

  logic [3:0][15:0] payload_sum;
  logic [3:0]       request;
  logic [3:0][11:0] request_length;
  logic [3:0]       request_first;
  logic [3:0]       request_last;
  logic [3:0]       request_abort;
  logic [3:0][15:0] request_sum;
  logic [15:0]      sum_total;
  logic             builder_done;
  logic [1:0]       done_port;

  assign sum_total = add_ones(payload_sum[sum_port], sum_value);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      payload_sum    <= '0;
      request        <= '0;
      request_length <= '0;
      request_first  <= '0;
      request_last   <= '0;
      request_abort  <= '0;
      request_sum    <= '0;
    end else begin
      if (builder_done) begin
        request[done_port] <= 1'b0;
      end
      if (decode_valid) begin
        payload_sum[capture_port] <= '0;
      end
      if (sum_valid) begin
        if (sum_close) begin
          payload_sum[sum_port]    <= '0;
          request[sum_port]        <= 1'b1;
          request_length[sum_port] <= sum_segment_length;
          request_first[sum_port]  <= sum_first;
          request_last[sum_port]   <= sum_last;
          request_abort[sum_port]  <= sum_abort;
          request_sum[sum_port]    <= sum_total;
        end else begin
          payload_sum[sum_port] <= sum_total;
        end
      end
    end
  end

  // ===========================================================================
  // Builder
  // ===========================================================================

  // A segment's header is prepared from the predicted length as soon as its
  // first payload leaves, so at the close only the TCP checksum is left to
  // finish. A close that does not match the prediction is built in full.
  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_SUM,
    BUILD_WAIT,
    BUILD_FOLD,
    BUILD_WRITE,
    BUILD_QUICK
  } build_state_t;

  build_state_t     state;
  logic             job_prepare;
  logic [2:0]       beat_last;
  logic [15:0]      total_length;
  logic [15:0]      tcp_length;
  logic [7:0]       flags;
  logic [15:0]      ip_checksum;
  logic [15:0]      tcp_checksum;
  logic [21:0]      ip_accumulator;
  logic [21:0]      tcp_accumulator;
  logic [6:0]       header_length;
  logic [5:0]       ip_length;

  logic [3:0]       prepare_request;
  logic [3:0][11:0] request_prediction;
  logic [3:0]       request_prediction_first;
  logic [3:0]       request_prediction_last;
  logic [3:0]       prepared;
  logic [3:0][11:0] predicted_length;
  logic [3:0]       predicted_first;
  logic [3:0]       predicted_last;
  logic [3:0][15:0] partial_sum;

  // Job selection, closes first
  logic       finish_found;
  logic [1:0] finish_port;
  logic       prepare_found;
  logic [1:0] prepare_pick;
  logic       next_immediate;
  logic       next_quick;
  logic [1:0] next_port;
  logic       next_found;

  always_comb begin
    finish_found  = 1'b0;
    finish_port   = '0;
    prepare_found = 1'b0;
    prepare_pick  = '0;
    for (int port = 3; port >= 0; port--) begin
      if (request[port] & ~header_ready[port]) begin
        finish_found = 1'b1;
        finish_port  = 2'(port);
      end
      if (prepare_request[port] & ~header_busy[port] & ~request[port] & port_tcp[port]) begin
        prepare_found = 1'b1;
        prepare_pick  = 2'(port);
      end
    end
    next_found     = finish_found | prepare_found;
    next_port      = finish_found ? finish_port : prepare_pick;
    next_immediate = finish_found & (~port_tcp[finish_port] | request_abort[finish_port]);
    next_quick     = finish_found & prepared[finish_port]
                   & (request_length[finish_port] == predicted_length[finish_port])
                   & (request_first[finish_port] == predicted_first[finish_port])
                   & (request_last[finish_port] == predicted_last[finish_port]);
  end

  assign done_port     = (state == BUILD_IDLE) ? finish_port : builder_port;
  assign header_length = port_header_length[builder_port];
  assign ip_length     = port_ip_length[builder_port];

  // Field substitution of one header beat
  logic [15:0][7:0] source_bytes;
  logic [15:0]      ip_word_mask;
  logic [15:0]      tcp_word_mask;

  assign source_bytes = image_beat(image[builder_port], builder_beat);

  always_comb begin
    logic [7:0] frame_byte;
    logic [7:0] tcp_offset;
    builder_bytes = source_bytes;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      frame_byte = {1'b0, builder_beat, 4'd0} + 8'(byte_index);
      tcp_offset = frame_byte - 8'd14 - {2'd0, ip_length};
      if (state != BUILD_QUICK) begin
        case (frame_byte)
          8'd16:   builder_bytes[byte_index] = total_length[15:8];
          8'd17:   builder_bytes[byte_index] = total_length[7:0];
          8'd18:   builder_bytes[byte_index] = port_id[builder_port][15:8];
          8'd19:   builder_bytes[byte_index] = port_id[builder_port][7:0];
          8'd24:   builder_bytes[byte_index] = ip_checksum[15:8];
          8'd25:   builder_bytes[byte_index] = ip_checksum[7:0];
          default: ;
        endcase
        case (tcp_offset)
          8'd4:    builder_bytes[byte_index] = port_seq[builder_port][31:24];
          8'd5:    builder_bytes[byte_index] = port_seq[builder_port][23:16];
          8'd6:    builder_bytes[byte_index] = port_seq[builder_port][15:8];
          8'd7:    builder_bytes[byte_index] = port_seq[builder_port][7:0];
          8'd13:   builder_bytes[byte_index] = flags;
          default: ;
        endcase
      end
      case (tcp_offset)
        8'd16:   builder_bytes[byte_index] = tcp_checksum[15:8];
        8'd17:   builder_bytes[byte_index] = tcp_checksum[7:0];
        default: ;
      endcase
      ip_word_mask[byte_index]  = (frame_byte >= 8'd14) & (frame_byte < 8'd14 + {2'd0, ip_length});
      tcp_word_mask[byte_index] = ((frame_byte >= 8'd14 + {2'd0, ip_length}) & (frame_byte < 8'd14 + {1'b0, header_length}))
                                | ((frame_byte >= 8'd26) & (frame_byte < 8'd34));
    end
  end

  // Word sums of the substituted beat, one cycle behind the write
  logic [15:0][7:0] summed_bytes;
  logic [15:0]      summed_ip_mask;
  logic [15:0]      summed_tcp_mask;
  logic             summed_valid;
  logic [18:0]      ip_beat_sum;
  logic [18:0]      tcp_beat_sum;

  always_comb begin
    ip_beat_sum  = '0;
    tcp_beat_sum = '0;
    for (int word = 0; word < 8; word++) begin
      if (summed_ip_mask[2*word]) begin
        ip_beat_sum = ip_beat_sum + {3'd0, summed_bytes[2*word], summed_bytes[2*word + 1]};
      end
      if (summed_tcp_mask[2*word]) begin
        tcp_beat_sum = tcp_beat_sum + {3'd0, summed_bytes[2*word], summed_bytes[2*word + 1]};
      end
    end
  end

  logic build_last_write;
  logic prepare_done;
  logic prepare_yield;

  // A close waiting behind a preparation takes the builder at once, and the
  // preparation starts again later unless its own segment has closed.
  assign prepare_yield = job_prepare & finish_found & (state != BUILD_IDLE) & (state != BUILD_QUICK)
                       & ~build_last_write;

  assign build_last_write = (state == BUILD_WRITE) & (builder_beat == beat_last);
  assign builder_write    = (state == BUILD_SUM) | (state == BUILD_WRITE) | (state == BUILD_QUICK);
  assign prepare_done     = build_last_write & job_prepare;
  assign builder_done     = (build_last_write & ~job_prepare)
                          | (state == BUILD_QUICK)
                          | ((state == BUILD_IDLE) & next_immediate);

  logic [15:0] tcp_fixed;
  logic [15:0] tcp_partial;

  assign tcp_fixed   = add_ones(16'd6, tcp_length);
  assign tcp_partial = add_ones(fold(tcp_accumulator), tcp_fixed);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state           <= BUILD_IDLE;
      job_prepare     <= 1'b0;
      builder_port    <= '0;
      builder_beat    <= '0;
      beat_last       <= '0;
      total_length    <= '0;
      tcp_length      <= '0;
      flags           <= '0;
      ip_checksum     <= '0;
      tcp_checksum    <= '0;
      ip_accumulator  <= '0;
      tcp_accumulator <= '0;
      summed_valid    <= 1'b0;
      summed_bytes    <= '0;
      summed_ip_mask  <= '0;
      summed_tcp_mask <= '0;
    end else begin
      summed_valid    <= state == BUILD_SUM;
      summed_bytes    <= builder_bytes;
      summed_ip_mask  <= ip_word_mask;
      summed_tcp_mask <= tcp_word_mask;
      if (summed_valid) begin
        ip_accumulator  <= ip_accumulator + {3'd0, ip_beat_sum};
        tcp_accumulator <= tcp_accumulator + {3'd0, tcp_beat_sum};
      end

      case (state)
        BUILD_IDLE: begin
          builder_beat <= '0;
          if (next_found & ~next_immediate) begin
            builder_port    <= next_port;
            job_prepare     <= ~finish_found;
            beat_last       <= 3'((7'd13 + port_header_length[next_port]) >> 4);
            ip_checksum     <= '0;
            tcp_checksum    <= '0;
            ip_accumulator  <= '0;
            tcp_accumulator <= '0;
            if (finish_found) begin
              total_length <= {9'd0, port_header_length[next_port]} + {4'd0, request_length[next_port]};
              tcp_length   <= {9'd0, port_header_length[next_port]} - {10'd0, port_ip_length[next_port]}
                            + {4'd0, request_length[next_port]};
              flags        <= port_flags[next_port]
                            & ~(request_last[next_port] ? 8'h00 : (FLAG_FIN | FLAG_PSH))
                            & ~(request_first[next_port] ? 8'h00 : FLAG_CWR);
            end else begin
              total_length <= {9'd0, port_header_length[next_port]} + {4'd0, request_prediction[next_port]};
              tcp_length   <= {9'd0, port_header_length[next_port]} - {10'd0, port_ip_length[next_port]}
                            + {4'd0, request_prediction[next_port]};
              flags        <= port_flags[next_port]
                            & ~(request_prediction_last[next_port] ? 8'h00 : (FLAG_FIN | FLAG_PSH))
                            & ~(request_prediction_first[next_port] ? 8'h00 : FLAG_CWR);
            end
            if (next_quick) begin
              builder_beat <= 3'((7'd30 + {1'b0, port_ip_length[next_port]}) >> 4);
              tcp_checksum <= ~add_ones(partial_sum[next_port], request_sum[next_port]);
              state        <= BUILD_QUICK;
            end else begin
              state <= BUILD_SUM;
            end
          end
        end

        BUILD_SUM: begin
          if (prepare_yield) begin
            state <= BUILD_IDLE;
          end else if (builder_beat == beat_last) begin
            state <= BUILD_WAIT;
          end else begin
            builder_beat <= builder_beat + 3'd1;
          end
        end

        BUILD_WAIT: begin
          state <= prepare_yield ? BUILD_IDLE : BUILD_FOLD;
        end

        BUILD_FOLD: begin
          if (prepare_yield) begin
            state <= BUILD_IDLE;
          end else begin
            state <= BUILD_WRITE;
          end
          ip_checksum  <= ~fold(ip_accumulator);
          tcp_checksum <= job_prepare ? 16'h0000 : ~add_ones(tcp_partial, request_sum[builder_port]);
          builder_beat <= '0;
        end

        BUILD_WRITE: begin
          if (prepare_yield | (builder_beat == beat_last)) begin
            state <= BUILD_IDLE;
          end else begin
            builder_beat <= builder_beat + 3'd1;
          end
        end

        default: begin
          state <= BUILD_IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Per-port fields and handshakes
  // ===========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_tcp           <= '0;
      port_header_length <= '0;
      port_ip_length     <= '0;
      port_id            <= '0;
      port_seq           <= '0;
      port_flags         <= '0;
      header_busy        <= '0;
      header_ready       <= '0;
      header_skip        <= '0;
      header_end         <= '0;
      frame_length       <= '0;
      prepare_request    <= '0;
      request_prediction       <= '0;
      request_prediction_first <= '0;
      request_prediction_last  <= '0;
      prepared           <= '0;
      predicted_length   <= '0;
      predicted_first    <= '0;
      predicted_last     <= '0;
      partial_sum        <= '0;
    end else begin
      if (decode_valid) begin
        port_tcp[capture_port]           <= decode_tcp;
        port_header_length[capture_port] <= decode_header_length;
        port_ip_length[capture_port]     <= decode_ip_length;
        port_id[capture_port]            <= decode_id;
        port_seq[capture_port]           <= decode_seq;
        port_flags[capture_port]         <= decode_flags;
        prepared[capture_port]           <= 1'b0;
      end

      if (prepare_valid) begin
        prepare_request[prepare_port]          <= 1'b1;
        request_prediction[prepare_port]       <= prepare_length;
        request_prediction_first[prepare_port] <= prepare_first;
        request_prediction_last[prepare_port]  <= prepare_last;
      end

      // The prediction in use moves over when its preparation starts
      if ((state == BUILD_IDLE) & ~finish_found & prepare_found) begin
        prepare_request[prepare_pick]  <= 1'b0;
        prepared[prepare_pick]         <= 1'b0;
        predicted_length[prepare_pick] <= request_prediction[prepare_pick];
        predicted_first[prepare_pick]  <= request_prediction_first[prepare_pick];
        predicted_last[prepare_pick]   <= request_prediction_last[prepare_pick];
      end

      if (prepare_yield & ~header_busy[builder_port]) begin
        prepare_request[builder_port] <= 1'b1;
      end

      if (prepare_done) begin
        prepared[builder_port]    <= 1'b1;
        partial_sum[builder_port] <= tcp_partial;
      end

      if (builder_done) begin
        prepared[done_port]     <= 1'b0;
        header_ready[done_port] <= 1'b1;
        header_skip[done_port]  <= request_abort[done_port];
        header_end[done_port]   <= 7'd14 + port_header_length[done_port];
        frame_length[done_port] <= 12'd14 + {5'd0, port_header_length[done_port]} + request_length[done_port];
        if (port_tcp[done_port] & ~request_abort[done_port]) begin
          port_id[done_port]  <= port_id[done_port] + 16'd1;
          port_seq[done_port] <= port_seq[done_port] + {20'd0, request_length[done_port]};
        end
      end

      for (int port = 0; port < 4; port++) begin
        if (close_issue & (close_port == 2'(port))) begin
          header_busy[port]     <= 1'b1;
          prepare_request[port] <= 1'b0;
        end else if (header_done[port]) begin
          header_busy[port] <= 1'b0;
        end
        if (header_done[port]) begin
          header_ready[port] <= 1'b0;
        end
      end
    end
  end

endmodule
