// ---------------------------------------------------------------------------
// ref_model_pkg.sv
// Reference model of frame segmentation, coding and merging
// ---------------------------------------------------------------------------

package ref_model_pkg;

  typedef bit [7:0]         bytes_t[$];
  typedef bit [3:0][35:0]   column_t;
  typedef column_t          column_list_t[$];

  localparam int          MAX_MERGE_PAYLOAD = 16384;
  localparam int          MIN_FRAME         = 60;
  localparam int          MAX_RX_FRAME      = 4096;
  localparam bit [15:0]   ETHERTYPE_IPV4    = 16'h0800;
  localparam bit [7:0]    CODE_IDLE         = 8'h07;
  localparam bit [7:0]    CODE_START        = 8'hFB;
  localparam bit [7:0]    CODE_TERMINATE    = 8'hFD;
  localparam bit [7:0]    CODE_ERROR        = 8'hFE;

  localparam bit [7:0]    FLAG_FIN          = 8'h01;
  localparam bit [7:0]    FLAG_SYN          = 8'h02;
  localparam bit [7:0]    FLAG_RST          = 8'h04;
  localparam bit [7:0]    FLAG_PSH          = 8'h08;
  localparam bit [7:0]    FLAG_ACK          = 8'h10;
  localparam bit [7:0]    FLAG_URG          = 8'h20;
  localparam bit [7:0]    FLAG_ECE          = 8'h40;
  localparam bit [7:0]    FLAG_CWR          = 8'h80;

  localparam int          TCP_OPTIONS_NONE      = 0;
  localparam int          TCP_OPTIONS_TIMESTAMP = 1;
  localparam int          TCP_OPTIONS_MSS       = 2;
  localparam int          TCP_OPTIONS_TS_LATE   = 3;

  // ===========================================================================
  // Byte helpers
  // ===========================================================================

  function automatic bit [15:0] get16(input bytes_t data, input int offset);
    return {data[offset], data[offset+1]};
  endfunction

  function automatic bit [31:0] get32(input bytes_t data, input int offset);
    return {data[offset], data[offset+1], data[offset+2], data[offset+3]};
  endfunction

  function automatic void put16(ref bytes_t data, input int offset, input bit [15:0] value);
    data[offset]   = value[15:8];
    data[offset+1] = value[7:0];
  endfunction

  function automatic void put32(ref bytes_t data, input int offset, input bit [31:0] value);
    data[offset]   = value[31:24];
    data[offset+1] = value[23:16];
    data[offset+2] = value[15:8];
    data[offset+3] = value[7:0];
  endfunction

  function automatic void append16(ref bytes_t data, input bit [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void append32(ref bytes_t data, input bit [31:0] value);
    append16(data, value[31:16]);
    append16(data, value[15:0]);
  endfunction

  function automatic void append_range(ref bytes_t target, input bytes_t source,
                                       input int offset, input int count);
    for (int i = 0; i < count; i++) begin
      target.push_back(source[offset+i]);
    end
  endfunction

  function automatic bytes_t slice(input bytes_t source, input int offset, input int count);
    bytes_t result;
    for (int i = 0; i < count; i++) begin
      result.push_back(source[offset+i]);
    end
    return result;
  endfunction

  function automatic string hex_dump(input bytes_t data, input int offset, input int count);
    string text;
    text = "";
    for (int i = offset; i < offset + count && i < data.size(); i++) begin
      text = {text, $sformatf("%02x", data[i])};
    end
    return text;
  endfunction

  // First byte at which two byte strings differ, or -1 when equal
  function automatic int first_difference(input bytes_t left, input bytes_t right);
    int limit;
    limit = (left.size() < right.size()) ? left.size() : right.size();
    for (int i = 0; i < limit; i++) begin
      if (left[i] != right[i]) begin
        return i;
      end
    end
    if (left.size() != right.size()) begin
      return limit;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Ones'-complement checksums
  // ===========================================================================

  function automatic bit [15:0] fold(input bit [31:0] sum);
    while (sum[31:16] != 0) begin
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    end
    return sum[15:0];
  endfunction

  // Big-endian 16-bit words from offset, an odd last byte padded with zero
  function automatic bit [31:0] add_bytes(input bit [31:0] sum, input bytes_t data,
                                          input int offset, input int count);
    int i;
    for (i = 0; i + 1 < count; i += 2) begin
      sum = sum + {16'h0, data[offset+i], data[offset+i+1]};
      if (sum[31]) begin
        sum = {16'h0, fold(sum)};
      end
    end
    if (i < count) begin
      sum = sum + {16'h0, data[offset+i], 8'h00};
    end
    return sum;
  endfunction

  function automatic bit [15:0] ip_header_checksum(input bytes_t net, input int offset);
    int header_len;
    bit [31:0] sum;
    header_len = 4 * int'(net[offset][3:0]);
    sum = add_bytes(0, net, offset, header_len);
    sum = sum - {16'h0, get16(net, offset + 10)};
    return ~fold(sum);
  endfunction

  // TCP checksum over the pseudo-header and the segment, checksum field taken as zero
  function automatic bit [15:0] tcp_checksum(input bytes_t net, input int offset);
    int header_len;
    int total_len;
    int segment_len;
    bit [31:0] sum;
    header_len  = 4 * int'(net[offset][3:0]);
    total_len   = int'(get16(net, offset + 2));
    segment_len = total_len - header_len;
    sum = add_bytes(0, net, offset + 12, 8);
    sum = sum + 32'h6 + segment_len;
    sum = add_bytes(sum, net, offset + header_len, segment_len);
    sum = sum - {16'h0, get16(net, offset + header_len + 16)};
    return ~fold(sum);
  endfunction

  function automatic bit ip_header_valid(input bytes_t net, input int offset);
    int header_len;
    header_len = 4 * int'(net[offset][3:0]);
    return fold(add_bytes(0, net, offset, header_len)) == 16'hFFFF;
  endfunction

  function automatic bit tcp_checksum_valid(input bytes_t net, input int offset);
    int header_len;
    int total_len;
    bit [31:0] sum;
    header_len = 4 * int'(net[offset][3:0]);
    total_len  = int'(get16(net, offset + 2));
    sum = add_bytes(0, net, offset + 12, 8);
    sum = sum + 32'h6 + (total_len - header_len);
    sum = add_bytes(sum, net, offset + header_len, total_len - header_len);
    return fold(sum) == 16'hFFFF;
  endfunction

  // ===========================================================================
  // Packet construction
  // ===========================================================================

  typedef struct {
    bit [31:0] saddr;
    bit [31:0] daddr;
    bit [15:0] sport;
    bit [15:0] dport;
    bit [31:0] seq;
    bit [31:0] ack;
    bit [7:0]  tcp_flags;
    bit [15:0] window;
    bit [15:0] urgent;
    bit [15:0] ip_id;
    bit [7:0]  tos;
    bit [7:0]  ttl;
    bit [7:0]  protocol;
    bit        dont_fragment;
    bit        more_fragments;
    bit [12:0] fragment_offset;
    int        ip_option_words;
    int        tcp_options;
    bit [31:0] ts_value;
    bit [31:0] ts_echo;
  } packet_fields_t;

  function automatic packet_fields_t default_fields();
    packet_fields_t fields;
    fields.saddr           = 32'h0A000001;
    fields.daddr           = 32'h0A000101;
    fields.sport           = 16'd40000;
    fields.dport           = 16'd5001;
    fields.seq             = 32'h10000000;
    fields.ack             = 32'h20000000;
    fields.tcp_flags       = FLAG_ACK;
    fields.window          = 16'd29200;
    fields.urgent          = 16'h0;
    fields.ip_id           = 16'h1000;
    fields.tos             = 8'h00;
    fields.ttl             = 8'd64;
    fields.protocol        = 8'd6;
    fields.dont_fragment   = 1'b1;
    fields.more_fragments  = 1'b0;
    fields.fragment_offset = 13'h0;
    fields.ip_option_words = 0;
    fields.tcp_options     = TCP_OPTIONS_NONE;
    fields.ts_value        = 32'h01020304;
    fields.ts_echo         = 32'h0A0B0C0D;
    return fields;
  endfunction

  function automatic int tcp_option_bytes(input int kind);
    case (kind)
      TCP_OPTIONS_TIMESTAMP: return 12;
      TCP_OPTIONS_TS_LATE:   return 12;
      TCP_OPTIONS_MSS:       return 4;
      default:               return 0;
    endcase
  endfunction

  function automatic void append_tcp_options(ref bytes_t data, input packet_fields_t fields);
    case (fields.tcp_options)
      TCP_OPTIONS_TIMESTAMP: begin
        data.push_back(8'h01);
        data.push_back(8'h01);
        data.push_back(8'h08);
        data.push_back(8'h0A);
        append32(data, fields.ts_value);
        append32(data, fields.ts_echo);
      end
      TCP_OPTIONS_TS_LATE: begin
        data.push_back(8'h08);
        data.push_back(8'h0A);
        append32(data, fields.ts_value);
        append32(data, fields.ts_echo);
        data.push_back(8'h01);
        data.push_back(8'h01);
      end
      TCP_OPTIONS_MSS: begin
        data.push_back(8'h02);
        data.push_back(8'h04);
        append16(data, 16'd1460);
      end
      default: ;
    endcase
  endfunction

  // IPv4 header followed by the transport bytes, both checksums filled in
  function automatic bytes_t build_ipv4(input packet_fields_t fields, input bytes_t transport);
    bytes_t net;
    int header_len;
    header_len = 20 + 4 * fields.ip_option_words;
    net.push_back({4'd4, 4'(header_len / 4)});
    net.push_back(fields.tos);
    append16(net, 16'(header_len + transport.size()));
    append16(net, fields.ip_id);
    append16(net, {1'b0, fields.dont_fragment, fields.more_fragments, fields.fragment_offset});
    net.push_back(fields.ttl);
    net.push_back(fields.protocol);
    append16(net, 16'h0);
    append32(net, fields.saddr);
    append32(net, fields.daddr);
    for (int i = 0; i < 4 * fields.ip_option_words; i++) begin
      net.push_back(8'h01);
    end
    foreach (transport[i]) begin
      net.push_back(transport[i]);
    end
    put16(net, 10, ip_header_checksum(net, 0));
    return net;
  endfunction

  function automatic bytes_t build_tcp_segment(input packet_fields_t fields, input bytes_t payload);
    bytes_t segment;
    int header_len;
    header_len = 20 + tcp_option_bytes(fields.tcp_options);
    append16(segment, fields.sport);
    append16(segment, fields.dport);
    append32(segment, fields.seq);
    append32(segment, fields.ack);
    segment.push_back({4'(header_len / 4), 4'h0});
    segment.push_back(fields.tcp_flags);
    append16(segment, fields.window);
    append16(segment, 16'h0);
    append16(segment, fields.urgent);
    append_tcp_options(segment, fields);
    foreach (payload[i]) begin
      segment.push_back(payload[i]);
    end
    return segment;
  endfunction

  // IPv4 TCP packet with both checksums correct
  function automatic bytes_t build_tcp_packet(input packet_fields_t fields, input bytes_t payload);
    bytes_t segment;
    bytes_t net;
    int ip_len;
    fields.protocol = 8'd6;
    segment = build_tcp_segment(fields, payload);
    net = build_ipv4(fields, segment);
    ip_len = 20 + 4 * fields.ip_option_words;
    if (!fields.more_fragments && fields.fragment_offset == 0) begin
      put16(net, ip_len + 16, tcp_checksum(net, 0));
    end
    return net;
  endfunction

  function automatic bytes_t build_udp_packet(input packet_fields_t fields, input bytes_t payload);
    bytes_t datagram;
    append16(datagram, fields.sport);
    append16(datagram, fields.dport);
    append16(datagram, 16'(8 + payload.size()));
    append16(datagram, 16'h0);
    foreach (payload[i]) begin
      datagram.push_back(payload[i]);
    end
    fields.protocol = 8'd17;
    return build_ipv4(fields, datagram);
  endfunction

  // Ethernet frame without FCS, padded with zeros to 60 bytes
  function automatic bytes_t build_frame(input bit [47:0] da, input bit [47:0] sa,
                                         input bit [15:0] ethertype, input bytes_t net);
    bytes_t frame;
    for (int i = 5; i >= 0; i--) begin
      frame.push_back(da[8*i +: 8]);
    end
    for (int i = 5; i >= 0; i--) begin
      frame.push_back(sa[8*i +: 8]);
    end
    append16(frame, ethertype);
    foreach (net[i]) begin
      frame.push_back(net[i]);
    end
    while (frame.size() < MIN_FRAME) begin
      frame.push_back(8'h00);
    end
    return frame;
  endfunction

  // IPoIB datagram: EtherType, two reserved zero bytes, network packet
  function automatic bytes_t build_datagram(input bit [15:0] ethertype, input bytes_t net);
    bytes_t datagram;
    append16(datagram, ethertype);
    append16(datagram, 16'h0);
    foreach (net[i]) begin
      datagram.push_back(net[i]);
    end
    return datagram;
  endfunction

  // ===========================================================================
  // Frame container
  // ===========================================================================

  class frame_item;
    bytes_t    data;
    int        port;
    int        id;
    real       first_time;
    real       last_time;
    real       end_time;
    bit        delivered;

    function new(bytes_t bytes);
      data      = bytes;
      delivered = 1'b0;
    endfunction
  endclass

  // ===========================================================================
  // Transmit segmentation
  // ===========================================================================

  typedef struct {
    bit [47:0] da;
    bit [47:0] sa;
    int        mtu;
    int        mss;
  } port_config_t;

  // Stored register values from written ones
  // The whole written value is clamped, so 5,000 stores 4,000
  function automatic int clamp_mtu(input bit [31:0] written);
    if (written > 32'd4000) begin
      return 4000;
    end
    if (written < 32'd68) begin
      return 68;
    end
    return int'(written);
  endfunction

  function automatic int effective_mss(input port_config_t config_value);
    int value;
    value = config_value.mss;
    if (config_value.mtu - 40 < value) begin
      value = config_value.mtu - 40;
    end
    if (value < 8) begin
      value = 8;
    end
    return value;
  endfunction

  class segment_result;
    bit        is_tcp;
    bit        dropped;
    frame_item frames[$];
  endclass

  // Expected frames of one s_axis datagram on a port
  function automatic segment_result segment_datagram(input bytes_t datagram,
                                                     input port_config_t config_value);
    segment_result result;
    bit [15:0] ethertype;
    bytes_t    net;
    result = new();
    ethertype = get16(datagram, 0);
    net = slice(datagram, 4, datagram.size() - 4);

    if (ethertype == ETHERTYPE_IPV4 && net.size() >= 20 && net[0][7:4] == 4'd4 &&
        net[0][3:0] >= 4'd5 && net[9] == 8'd6 && net[6][5] == 1'b0 &&
        {net[6][4:0], net[7]} == 13'h0) begin
      result.is_tcp = 1'b1;
    end

    // Headers that cannot be cut
    if (result.is_tcp) begin
      int ip_bytes;
      int header_bytes;
      ip_bytes = 4 * int'(net[0][3:0]);
      if (net.size() < ip_bytes + 20) begin
        result.is_tcp = 1'b0;
      end else begin
        header_bytes = ip_bytes + 4 * int'(net[ip_bytes + 12][7:4]);
        if (net[ip_bytes + 12][7:4] < 4'd5 || header_bytes > 80 || header_bytes > int'(get16(net, 2))) begin
          result.is_tcp = 1'b0;
        end
      end
    end

    if (!result.is_tcp) begin
      int packet_len;
      packet_len = (ethertype == ETHERTYPE_IPV4 && net.size() >= 20) ? int'(get16(net, 2)) : net.size();
      if (packet_len > config_value.mtu) begin
        result.dropped = 1'b1;
      end else begin
        frame_item frame;
        bytes_t    bytes;
        bytes = build_frame(config_value.da, config_value.sa, ethertype, net);
        frame = new(bytes);
        result.frames.push_back(frame);
      end
      return result;
    end

    begin
      int ip_len;
      int tcp_len;
      int total_len;
      int payload_len;
      int segment_payload;
      int offset;
      int index;
      bit [15:0] ip_id;
      bit [31:0] seq;
      bit [7:0]  flags;
      ip_len      = 4 * int'(net[0][3:0]);
      tcp_len     = 4 * int'(net[ip_len + 12][7:4]);
      total_len   = int'(get16(net, 2));
      payload_len = total_len - ip_len - tcp_len;
      ip_id       = get16(net, 4);
      seq         = get32(net, ip_len + 4);
      flags       = net[ip_len + 13];
      segment_payload = effective_mss(config_value) - (ip_len - 20) - (tcp_len - 20);
      offset = 0;
      index  = 0;
      do begin
        bytes_t    packet;
        bytes_t    bytes;
        frame_item frame;
        int        length;
        bit        last;
        length = payload_len - offset;
        if (length > segment_payload) begin
          length = segment_payload;
        end
        last = (offset + length >= payload_len);
        packet = slice(net, 0, ip_len + tcp_len);
        append_range(packet, net, ip_len + tcp_len + offset, length);
        put16(packet, 2, 16'(ip_len + tcp_len + length));
        put16(packet, 4, ip_id + 16'(index));
        put32(packet, ip_len + 4, seq + 32'(offset));
        packet[ip_len + 13] = flags & ~((last ? 8'h00 : (FLAG_FIN | FLAG_PSH)) |
                                        ((index == 0) ? 8'h00 : FLAG_CWR));
        put16(packet, 10, ip_header_checksum(packet, 0));
        put16(packet, ip_len + 16, tcp_checksum(packet, 0));
        bytes = build_frame(config_value.da, config_value.sa, ethertype, packet);
        frame = new(bytes);
        result.frames.push_back(frame);
        offset += length;
        index++;
      end while (offset < payload_len);
    end
    return result;
  endfunction

  // ===========================================================================
  // Lane coding
  // ===========================================================================

  function automatic bit [35:0] lane_word(input bit [7:0] b0, input bit [7:0] b1,
                                          input bit [7:0] b2, input bit [7:0] b3,
                                          input bit [3:0] flags);
    return {flags, b3, b2, b1, b0};
  endfunction

  function automatic column_t idle_column();
    column_t column;
    for (int lane = 0; lane < 4; lane++) begin
      column[lane] = lane_word(CODE_IDLE, CODE_IDLE, CODE_IDLE, CODE_IDLE, 4'hF);
    end
    return column;
  endfunction

  function automatic column_t terminate_column();
    column_t column;
    column = idle_column();
    column[0] = lane_word(CODE_TERMINATE, CODE_IDLE, CODE_IDLE, CODE_IDLE, 4'hF);
    return column;
  endfunction

  // Columns of one frame from its start column through the gap before the next start.
  // A non-negative error_at replaces that frame byte with an error code.
  function automatic column_list_t encode_frame(input bytes_t frame, input int error_at);
    column_list_t columns;
    bit [7:0] stream_byte[$];
    bit       stream_flag[$];
    int       gap;

    stream_byte.push_back(CODE_START);
    stream_flag.push_back(1'b1);
    for (int i = 0; i < 6; i++) begin
      stream_byte.push_back(8'h55);
      stream_flag.push_back(1'b0);
    end
    stream_byte.push_back(8'hD5);
    stream_flag.push_back(1'b0);
    foreach (frame[i]) begin
      if (i == error_at) begin
        stream_byte.push_back(CODE_ERROR);
        stream_flag.push_back(1'b1);
      end else begin
        stream_byte.push_back(frame[i]);
        stream_flag.push_back(1'b0);
      end
    end
    stream_byte.push_back(CODE_TERMINATE);
    stream_flag.push_back(1'b1);

    // At least nine bytes of terminate and idle before the next start column
    gap = 1;
    while (stream_byte.size() % 16 != 0 || gap < 9) begin
      stream_byte.push_back(CODE_IDLE);
      stream_flag.push_back(1'b1);
      gap++;
    end

    for (int base = 0; base < stream_byte.size(); base += 16) begin
      column_t column;
      for (int lane = 0; lane < 4; lane++) begin
        int at;
        at = base + 4 * lane;
        column[lane] = lane_word(stream_byte[at], stream_byte[at+1], stream_byte[at+2],
                                 stream_byte[at+3],
                                 {stream_flag[at+3], stream_flag[at+2], stream_flag[at+1],
                                  stream_flag[at]});
      end
      columns.push_back(column);
    end
    return columns;
  endfunction

  // Column decoder of a transmit port
  class lane_decoder;
    bit        in_frame;
    bytes_t    frame;
    string     errors[$];
    frame_item done[$];
    int        cut_frames;
    int        previous_gap_ok;
    real       frame_start;
    bit        reset_active;
    int        column_bytes;

    function new();
      in_frame        = 1'b0;
      cut_frames      = 0;
      previous_gap_ok = 1;
      reset_active    = 1'b0;
    endfunction

    function automatic void push(input column_t column, input real now);
      bit [7:0] value;
      bit       flag;
      bit       gap_ok;
      bit       is_start;

      column_bytes = 0;
      is_start = (column[0] == lane_word(CODE_START, 8'h55, 8'h55, 8'h55, 4'b0001)) &&
                 (column[1] == lane_word(8'h55, 8'h55, 8'h55, 8'hD5, 4'b0000)) &&
                 (column[2][35:32] == 4'h0) && (column[3][35:32] == 4'h0);

      if (!in_frame) begin
        if (is_start) begin
          if (!previous_gap_ok) begin
            errors.push_back("start column follows a column without a gap in lanes 1 to 3");
          end
          in_frame    = 1'b1;
          frame       = {};
          frame_start = now;
          column_bytes = 8;
          for (int lane = 2; lane < 4; lane++) begin
            for (int b = 0; b < 4; b++) begin
              frame.push_back(column[lane][8*b +: 8]);
            end
          end
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            if (column[lane] != lane_word(CODE_IDLE, CODE_IDLE, CODE_IDLE, CODE_IDLE, 4'hF)) begin
              errors.push_back($sformatf("lane %0d word %09h between frames is not idle", lane,
                                         column[lane]));
              break;
            end
          end
        end
      end else begin
        bit ended;
        ended = 1'b0;
        for (int at = 0; at < 16; at++) begin
          value = column[at / 4][8*(at % 4) +: 8];
          flag  = column[at / 4][32 + (at % 4)];
          if (ended) begin
            if (!(flag && value == CODE_IDLE)) begin
              errors.push_back($sformatf("byte %0d after terminate is %02x flag %0d", at, value, flag));
            end
          end else if (!flag) begin
            frame.push_back(value);
            column_bytes++;
          end else if (value == CODE_TERMINATE) begin
            frame_item item;
            item = new(frame);
            item.first_time = frame_start;
            item.last_time  = now;
            done.push_back(item);
            ended    = 1'b1;
            in_frame = 1'b0;
          end else begin
            // A frame cut by a transmit reset shows idles without a terminate.
            if (reset_active && value == CODE_IDLE) begin
              cut_frames++;
            end else begin
              errors.push_back($sformatf("control byte %02x inside a frame after %0d bytes", value,
                                         frame.size()));
            end
            in_frame = 1'b0;
            ended    = 1'b1;
          end
        end
      end

      gap_ok = 1;
      for (int lane = 1; lane < 4; lane++) begin
        if (column[lane][35:32] == 4'h0) begin
          gap_ok = 0;
        end
      end
      previous_gap_ok = gap_ok;
    endfunction
  endclass

  // ===========================================================================
  // Flow hash of the header pipeline
  // ===========================================================================

  // Used only to choose flows whose index collides; results never depend on it
  function automatic bit [31:0] rotate32(bit [31:0] value, int count);
    return (value << count) | (value >> (32 - count));
  endfunction

  function automatic bit [7:0] flow_index(bit [95:0] key);
    bit [31:0] saddr;
    bit [31:0] daddr;
    bit [31:0] ports;
    bit [31:0] mix;
    bit [7:0]  top;
    {saddr, daddr, ports} = key;
    mix = rotate32(saddr, 7) ^ rotate32(daddr, 19) ^ {ports[15:0], ports[31:16]};
    top = saddr[31:24];
    return mix[7:0] ^ mix[15:8] ^ mix[23:16] ^ mix[31:24] ^ {top[2:0], top[7:3]};
  endfunction

  function automatic bit [31:0] flow_tag(bit [95:0] key);
    bit [31:0] saddr;
    bit [31:0] daddr;
    bit [31:0] ports;
    {saddr, daddr, ports} = key;
    return saddr ^ rotate32(daddr, 11) ^ rotate32(ports, 22);
  endfunction

  // ===========================================================================
  // Receive classification
  // ===========================================================================

  typedef struct {
    bit        ipv4;
    bit        tcp;
    bit        csum_ok;
    bit        mergeable;
    bit [15:0] ethertype;
    bit [95:0] key;
    bit [31:0] seq;
    bit [31:0] ack;
    bit [15:0] window;
    bit [7:0]  flags;
    int        ip_len;
    int        tcp_len;
    int        pay_offset;
    int        pay_len;
    int        net_len;
  } rx_info_t;

  function automatic rx_info_t classify(input bytes_t frame);
    rx_info_t info;
    int total_len;
    info = '{default: 0};
    info.ethertype = get16(frame, 12);
    info.net_len   = frame.size() - 14;
    info.csum_ok   = 1'b1;

    if (info.ethertype == ETHERTYPE_IPV4 && frame.size() >= 34 && frame[14][7:4] == 4'd4 &&
        frame[14][3:0] >= 4'd5) begin
      total_len = int'(get16(frame, 16));
      info.ip_len = 4 * int'(frame[14][3:0]);
      if (total_len <= frame.size() - 14 && total_len >= info.ip_len) begin
        bytes_t net;
        info.ipv4    = 1'b1;
        info.net_len = total_len;
        net = slice(frame, 14, total_len);
        info.csum_ok = ip_header_valid(net, 0);
        info.tcp = (net[9] == 8'd6) && (net[6][5] == 1'b0) && ({net[6][4:0], net[7]} == 13'h0) &&
                   (total_len >= info.ip_len + 20);
        if (info.tcp) begin
          info.tcp_len = 4 * int'(net[info.ip_len + 12][7:4]);
          info.key     = {get32(net, 12), get32(net, 16), get16(net, info.ip_len),
                          get16(net, info.ip_len + 2)};
          info.seq     = get32(net, info.ip_len + 4);
          info.ack     = get32(net, info.ip_len + 8);
          info.flags   = net[info.ip_len + 13];
          info.window  = get16(net, info.ip_len + 14);
          info.pay_offset = 14 + info.ip_len + info.tcp_len;
          info.pay_len    = total_len - info.ip_len - info.tcp_len;
          info.csum_ok = info.csum_ok && tcp_checksum_valid(net, 0);
          info.mergeable = info.csum_ok && info.ip_len == 20 && net[1][1:0] != 2'b11 &&
                           (info.flags == FLAG_ACK || info.flags == (FLAG_ACK | FLAG_PSH)) &&
                           info.pay_len > 0 &&
                           (info.tcp_len == 20 ||
                            (info.tcp_len == 32 && get32(net, info.ip_len + 20) == 32'h0101080A));
        end
      end
    end
    return info;
  endfunction

  // ===========================================================================
  // Datagrams toward InfiniBand
  // ===========================================================================

  function automatic bytes_t unmerged_datagram(input bytes_t frame, input rx_info_t info);
    bytes_t datagram;
    append16(datagram, info.ethertype);
    append16(datagram, 16'h0);
    append_range(datagram, frame, 14, info.net_len);
    return datagram;
  endfunction

  // First frame's headers with length, checksums, acknowledge, window and PSH patched,
  // then every frame's payload in order
  function automatic bytes_t merged_datagram(frame_item frames[$], rx_info_t infos[$]);
    bytes_t    net;
    bytes_t    datagram;
    rx_info_t  first;
    rx_info_t  last;
    int        header_len;
    int        payload;
    first = infos[0];
    last  = infos[infos.size() - 1];
    header_len = first.ip_len + first.tcp_len;
    net = slice(frames[0].data, 14, header_len);
    payload = 0;
    foreach (frames[i]) begin
      append_range(net, frames[i].data, infos[i].pay_offset, infos[i].pay_len);
      payload += infos[i].pay_len;
    end
    put16(net, 2, 16'(header_len + payload));
    put32(net, first.ip_len + 8, last.ack);
    put16(net, first.ip_len + 14, last.window);
    net[first.ip_len + 13] = (first.flags & ~FLAG_PSH) | (last.flags & FLAG_PSH);
    put16(net, 10, ip_header_checksum(net, 0));
    put16(net, first.ip_len + 16, tcp_checksum(net, 0));
    datagram = build_datagram(first.ethertype, net);
    return datagram;
  endfunction

  // Compare a received datagram with the expected one. The TCP checksum may read FFFF where
  // the expected one is 0000, because both verify in ones'-complement arithmetic.
  function automatic int compare_datagram(input bytes_t actual, input bytes_t expected,
                                          input int tcp_checksum_at);
    int difference;
    difference = first_difference(actual, expected);
    if (difference >= 0 && tcp_checksum_at >= 0 && actual.size() == expected.size() &&
        (difference == tcp_checksum_at || difference == tcp_checksum_at + 1) &&
        get16(expected, tcp_checksum_at) == 16'h0000 && get16(actual, tcp_checksum_at) == 16'hFFFF) begin
      bytes_t patched;
      patched = actual;
      put16(patched, tcp_checksum_at, 16'h0000);
      difference = first_difference(patched, expected);
    end
    return difference;
  endfunction

  // ===========================================================================
  // Coalescing of a fixed descriptor order
  // ===========================================================================

  // Outcome of one descriptor order when no timeout or page pressure acts. It serves the
  // scenarios whose datagram sequence is exact.
  class merged_output;
    frame_item frames[$];
    rx_info_t  infos[$];
    string     cause;
  endclass

  class coalescer;
    merged_output resident[bit [95:0]];
    merged_output out[$];
    int           flush_size;
    int           flush_gap;
    int           flush_nonmerge;

    function new();
      flush_size     = 0;
      flush_gap      = 0;
      flush_nonmerge = 0;
    endfunction

    function automatic int chain_payload(merged_output chain);
      int total;
      total = 0;
      foreach (chain.infos[i]) begin
        total += chain.infos[i].pay_len;
      end
      return total;
    endfunction

    function automatic void single(frame_item frame, rx_info_t info, string cause);
      merged_output item;
      item = new();
      item.frames.push_back(frame);
      item.infos.push_back(info);
      item.cause = cause;
      out.push_back(item);
    endfunction

    function automatic void flush(bit [95:0] key, string cause);
      resident[key].cause = cause;
      out.push_back(resident[key]);
      resident.delete(key);
    endfunction

    function automatic void push(frame_item frame, rx_info_t info);
      merged_output chain;
      if (!info.tcp) begin
        single(frame, info, "bypass");
        return;
      end
      if (!info.mergeable) begin
        if (resident.exists(info.key)) begin
          flush_nonmerge++;
          flush(info.key, "nonmerge");
        end
        single(frame, info, "alone");
        return;
      end
      if (resident.exists(info.key)) begin
        merged_output held;
        merged_output last_chain;
        held = resident[info.key];
        begin
          rx_info_t tail;
          tail = held.infos[held.infos.size() - 1];
          if (info.seq != tail.seq + 32'(tail.pay_len)) begin
            flush_gap++;
            flush(info.key, "gap");
          end else if (chain_payload(held) + info.pay_len > MAX_MERGE_PAYLOAD) begin
            flush_size++;
            flush(info.key, "size");
          end else begin
            held.frames.push_back(frame);
            held.infos.push_back(info);
            return;
          end
        end
      end
      chain = new();
      chain.frames.push_back(frame);
      chain.infos.push_back(info);
      resident[info.key] = chain;
    endfunction

    function automatic void drain(string cause);
      bit [95:0] keys[$];
      foreach (resident[key]) begin
        keys.push_back(key);
      end
      foreach (keys[i]) begin
        flush(keys[i], cause);
      end
    endfunction
  endclass

  function automatic bytes_t output_bytes(merged_output item);
    if (item.frames.size() == 1) begin
      return unmerged_datagram(item.frames[0].data, item.infos[0]);
    end
    return merged_datagram(item.frames, item.infos);
  endfunction

  // ===========================================================================
  // Datagram scoreboard toward InfiniBand
  // ===========================================================================

  // Frames wait per port and stream (flow key, or one stream of frames without a flow).
  // A datagram must be the oldest waiting frame of its TDEST port, unchanged, or a merge
  // that starts there and continues with the oldest waiting frame of some port whose
  // sequence number follows on. Frames skipped at the head must be optional or droppable.
  class rx_record;
    frame_item frame;
    rx_info_t  info;
    bit        optional;
    bit        consumed;
    bit [96:0] stream;
  endclass

  class merge_checker;
    rx_record    waiting[4][bit [96:0]][$];
    int          skipped[bit [96:0]][bit [31:0]];
    bit          drops_allowed;
    int          dropped[4];
    int          optional_lost[4];
    int          delivered_frames[4];
    longint      delivered_frame_bytes[4];
    int          datagrams;
    int          merged_datagrams;
    int          merged_frames;
    int          frames_in_datagrams;
    int          max_merged;
    int          full_datagrams;
    int          errors;
    string       messages[$];
    real         window_bytes[4];
    real         window_start;
    real         window_end;
    bit          order_check;
    real         order_margin;
    real         order_inversion;
    real         order_latest[bit [96:0]];

    function new();
      drops_allowed = 1'b0;
      order_check = 1'b0;
      order_margin = 0.0;
      order_inversion = 0.0;
      datagrams = 0;
      merged_datagrams = 0;
      merged_frames = 0;
      frames_in_datagrams = 0;
      max_merged = 0;
      full_datagrams = 0;
      errors = 0;
      window_start = 0;
      window_end = 0;
      for (int port = 0; port < 4; port++) begin
        dropped[port] = 0;
        optional_lost[port] = 0;
        delivered_frames[port] = 0;
        delivered_frame_bytes[port] = 0;
        window_bytes[port] = 0.0;
      end
    endfunction

    function automatic void fail(string text);
      errors++;
      if (messages.size() < 40) begin
        messages.push_back(text);
      end
    endfunction

    function automatic bit [96:0] stream_of(rx_info_t info);
      return info.tcp ? {1'b0, info.key} : {1'b1, 96'h0};
    endfunction

    // A frame that reached the partition intact and passed its checksums
    function automatic void expect_frame(frame_item frame, bit optional);
      rx_record record;
      record = new();
      record.frame    = frame;
      record.info     = classify(frame.data);
      record.optional = optional;
      record.consumed = 1'b0;
      record.stream   = stream_of(record.info);
      waiting[frame.port][record.stream].push_back(record);
    endfunction

    // Every waiting frame becomes optional, as after a core reset
    function automatic void make_all_optional();
      for (int port = 0; port < 4; port++) begin
        foreach (waiting[port][stream]) begin
          foreach (waiting[port][stream][i]) begin
            waiting[port][stream][i].optional = 1'b1;
          end
        end
      end
    endfunction

    function automatic void make_port_optional(int port, real from, real to_time);
      foreach (waiting[port][stream]) begin
        foreach (waiting[port][stream][i]) begin
          frame_item frame;
          frame = waiting[port][stream][i].frame;
          if (frame.last_time >= from && frame.first_time <= to_time) begin
            waiting[port][stream][i].optional = 1'b1;
          end
        end
      end
    endfunction

    function automatic void skip_record(rx_record record);
      skipped[record.stream][record.info.seq] = record.frame.id;
      if (record.optional) begin
        optional_lost[record.frame.port]++;
      end else begin
        dropped[record.frame.port]++;
      end
    endfunction

    function automatic void count_frame(rx_record record);
      int port;
      port = record.frame.port;
      record.frame.delivered = 1'b1;
      delivered_frames[port]++;
      delivered_frame_bytes[port] += record.frame.data.size();
      // Bytes are credited over the frame's time on the lanes, gap included
      begin
        real from;
        real to_time;
        from  = (record.frame.first_time > window_start) ? record.frame.first_time : window_start;
        to_time = (record.frame.end_time < window_end) ? record.frame.end_time : window_end;
        if (to_time > from && record.frame.end_time > record.frame.first_time) begin
          window_bytes[port] += real'(record.frame.data.size()) * (to_time - from) /
                                (record.frame.end_time - record.frame.first_time);
        end
      end
    endfunction

    function automatic void check(input bytes_t datagram, input int tdest);
      bytes_t    net;
      rx_info_t  head;
      bit [96:0] stream;
      bytes_t    frame_like;
      int        depth;
      datagrams++;
      if (datagram.size() < 5) begin
        fail($sformatf("datagram of %0d bytes", datagram.size()));
        return;
      end

      // Classify the datagram as if it were a frame of its first port
      frame_like = {};
      for (int i = 0; i < 12; i++) begin
        frame_like.push_back(8'h00);
      end
      append_range(frame_like, datagram, 0, 2);
      append_range(frame_like, datagram, 4, datagram.size() - 4);
      head = classify(frame_like);
      if (get16(datagram, 2) != 16'h0) begin
        fail($sformatf("datagram on port %0d has reserved bytes %04x", tdest, get16(datagram, 2)));
        return;
      end
      stream = stream_of(head);
      if (head.tcp && skipped.exists(stream) && skipped[stream].exists(head.seq)) begin
        fail($sformatf("datagram of %0d bytes on port %0d starts with frame %0d (seq %08x), which a later frame of its flow had already passed",
                       datagram.size(), tdest, skipped[stream][head.seq], head.seq));
        return;
      end
      if (!waiting[tdest].exists(stream) || waiting[tdest][stream].size() == 0) begin
        fail($sformatf("datagram of %0d bytes on port %0d matches no waiting frame (%s)",
                       datagram.size(), tdest, hex_dump(datagram, 0, 64)));
        return;
      end

      // Frames skipped at the head were lost; only optional or droppable ones may be
      depth = waiting[tdest][stream].size();
      for (int skip = 0; skip < depth; skip++) begin
        rx_record  candidate;
        int        missing;
        int        oldest_id;
        bit [31:0] oldest_seq;
        candidate = waiting[tdest][stream][skip];
        if (candidate.consumed) begin
          continue;
        end
        missing = 0;
        oldest_id  = waiting[tdest][stream][0].frame.id;
        oldest_seq = waiting[tdest][stream][0].info.seq;
        for (int at = 0; at < skip; at++) begin
          if (!waiting[tdest][stream][at].consumed && !waiting[tdest][stream][at].optional) begin
            missing++;
          end
        end
        if (try_match(datagram, tdest, stream, skip, head)) begin
          if (missing > 0 && !drops_allowed) begin
            fail($sformatf("%0d frames of port %0d before seq %08x were lost; the oldest is frame %0d (seq %08x)",
                           missing, tdest, head.seq, oldest_id, oldest_seq));
          end
          return;
        end
      end
      begin
        rx_record oldest;
        oldest = waiting[tdest][stream][0];
        fail($sformatf("datagram of %0d bytes on port %0d (seq %08x, payload %0d) does not match; oldest waiting frame is %0d (%0d bytes, seq %08x, net %0d); first difference at byte %0d: got %s; waiting %s",
                       datagram.size(), tdest, head.seq, head.pay_len, oldest.frame.id, oldest.frame.data.size(),
                       oldest.info.seq, oldest.info.net_len, first_match_difference(datagram, oldest),
                       hex_dump(datagram, 0, 80), describe_waiting(stream)));
      end
    endfunction

    function automatic string describe_waiting(bit [96:0] stream);
      string text;
      text = "";
      for (int port = 0; port < 4; port++) begin
        if (waiting[port].exists(stream)) begin
          int shown;
          shown = 0;
          foreach (waiting[port][stream][i]) begin
            rx_record entry;
            entry = waiting[port][stream][i];
            if (!entry.consumed && shown < 12) begin
              text = {text, $sformatf(" p%0d:%08x+%0d%s%s", port, entry.info.seq, entry.info.pay_len,
                                      entry.info.mergeable ? "" : "n", entry.optional ? "o" : "")};
              shown++;
            end
          end
        end
      end
      return text;
    endfunction

    function automatic int first_match_difference(input bytes_t datagram, rx_record record);
      bytes_t expected;
      expected = unmerged_datagram(record.frame.data, record.info);
      return first_difference(datagram, expected);
    endfunction

    // Match the datagram to the waiting frame at position skip, alone or as a merge head
    function automatic bit try_match(input bytes_t datagram, input int tdest,
                                     input bit [96:0] stream, input int skip, input rx_info_t head);
      rx_record  first;
      bytes_t    expected;
      int        tcp_at;
      first = waiting[tdest][stream][skip];
      tcp_at = first.info.tcp ? 4 + first.info.ip_len + 16 : -1;
      expected = unmerged_datagram(first.frame.data, first.info);
      if (compare_datagram(datagram, expected, tcp_at) < 0) begin
        rx_record alone[$];
        alone.push_back(first);
        accept(tdest, stream, skip, alone, 1'b0);
        return 1'b1;
      end
      if (!first.info.mergeable || !head.tcp || head.seq != first.info.seq) begin
        return 1'b0;
      end

      // Build the chain that the datagram's payload length asks for
      begin
        rx_record  chain[$];
        rx_record  passed[$];
        frame_item frames[$];
        rx_info_t  infos[$];
        int        needed;
        int        total;
        int        taken[4];
        bit [31:0] next_seq;
        needed = int'(get16(datagram, 6)) - first.info.ip_len - first.info.tcp_len;
        if (needed > MAX_MERGE_PAYLOAD) begin
          return 1'b0;
        end
        chain.push_back(first);
        total    = first.info.pay_len;
        next_seq = first.info.seq + 32'(first.info.pay_len);
        for (int port = 0; port < 4; port++) begin
          taken[port] = 0;
        end
        taken[tdest] = skip + 1;
        // Another port may continue the chain past frames of its own that were lost
        while (total < needed) begin
          rx_record next;
          next = null;
          for (int port = 0; port < 4 && next == null; port++) begin
            if (waiting[port].exists(stream)) begin
              rx_record lost[$];
              for (int at = taken[port]; at < waiting[port][stream].size(); at++) begin
                rx_record entry;
                entry = waiting[port][stream][at];
                if (entry.consumed) begin
                  continue;
                end
                if (entry.info.mergeable && entry.info.seq == next_seq) begin
                  next = entry;
                  taken[port] = at + 1;
                  foreach (lost[i]) begin
                    passed.push_back(lost[i]);
                  end
                  break;
                end
                if (!entry.optional && !drops_allowed) begin
                  break;
                end
                lost.push_back(entry);
              end
            end
          end
          if (next == null) begin
            return 1'b0;
          end
          chain.push_back(next);
          total    += next.info.pay_len;
          next_seq += 32'(next.info.pay_len);
        end
        if (total != needed || chain.size() < 2) begin
          return 1'b0;
        end
        foreach (chain[i]) begin
          frames.push_back(chain[i].frame);
          infos.push_back(chain[i].info);
        end
        expected = merged_datagram(frames, infos);
        if (compare_datagram(datagram, expected, tcp_at) >= 0) begin
          fail($sformatf("merged datagram of %0d frames from frame %0d differs at byte %0d: got %s expected %s",
                         chain.size(), first.frame.id, compare_datagram(datagram, expected, tcp_at),
                         hex_dump(datagram, 0, 72), hex_dump(expected, 0, 72)));
        end
        foreach (passed[i]) begin
          if (!passed[i].consumed) begin
            skip_record(passed[i]);
            passed[i].consumed = 1'b1;
          end
        end
        accept(tdest, stream, skip, chain, 1'b1);
        return 1'b1;
      end
    endfunction

    // The frames of a flow's datagram must all have been taken after every frame of its earlier
    // datagrams. Ports differ in the time from a frame's end on the lanes to its descriptor, so
    // frames that ended within order_margin of each other on different ports may pass each other.
    function automatic void check_order(bit [96:0] stream, rx_record chain[$]);
      real earliest;
      real latest;
      earliest = chain[0].frame.end_time;
      latest   = chain[0].frame.end_time;
      foreach (chain[i]) begin
        earliest = (chain[i].frame.end_time < earliest) ? chain[i].frame.end_time : earliest;
        latest   = (chain[i].frame.end_time > latest) ? chain[i].frame.end_time : latest;
      end
      if (order_latest.exists(stream)) begin
        real inversion;
        inversion = order_latest[stream] - earliest;
        if (inversion > order_inversion) begin
          order_inversion = inversion;
        end
        if (inversion > order_margin) begin
          fail($sformatf("datagram from frame %0d (seq %08x) left after a datagram of its flow holding a frame that ended %0.2f ns later",
                         chain[0].frame.id, chain[0].info.seq, inversion));
        end
        latest = (order_latest[stream] > latest) ? order_latest[stream] : latest;
      end
      order_latest[stream] = latest;
    endfunction

    // A chain of equal payloads that one more frame of its flow would take over 16 KB
    function automatic bit at_size_limit(rx_record chain[$]);
      int total;
      total = 0;
      foreach (chain[i]) begin
        if (chain[i].info.pay_len != chain[0].info.pay_len) begin
          return 1'b0;
        end
        total += chain[i].info.pay_len;
      end
      return total + chain[0].info.pay_len > MAX_MERGE_PAYLOAD;
    endfunction

    function automatic void accept(int tdest, bit [96:0] stream, int skip, rx_record chain[$],
                                   bit merged);
      if (order_check && !stream[96]) begin
        check_order(stream, chain);
      end
      for (int at = 0; at < skip; at++) begin
        if (!waiting[tdest][stream][at].consumed) begin
          skip_record(waiting[tdest][stream][at]);
          waiting[tdest][stream][at].consumed = 1'b1;
        end
      end
      foreach (chain[i]) begin
        chain[i].consumed = 1'b1;
        count_frame(chain[i]);
      end
      frames_in_datagrams += chain.size();
      if (merged) begin
        merged_datagrams++;
        merged_frames += chain.size();
        if (chain.size() > max_merged) begin
          max_merged = chain.size();
        end
        if (at_size_limit(chain)) begin
          full_datagrams++;
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (waiting[port].exists(stream)) begin
          while (waiting[port][stream].size() > 0 && waiting[port][stream][0].consumed) begin
            void'(waiting[port][stream].pop_front());
          end
        end
      end
    endfunction

    // Frames never delivered: optional ones are lost, others are drops or faults
    function automatic int finish();
      int missing;
      missing = 0;
      for (int port = 0; port < 4; port++) begin
        foreach (waiting[port][stream]) begin
          foreach (waiting[port][stream][i]) begin
            rx_record record;
            record = waiting[port][stream][i];
            if (record.consumed) begin
              continue;
            end
            if (record.optional) begin
              optional_lost[port]++;
            end else if (drops_allowed) begin
              dropped[port]++;
            end else begin
              missing++;
              fail($sformatf("frame %0d of port %0d (%0d bytes, seq %08x) never delivered",
                             record.frame.id, port, record.frame.data.size(), record.info.seq));
            end
          end
          waiting[port][stream].delete();
        end
      end
      return missing;
    endfunction

    function automatic int waiting_count();
      int count;
      count = 0;
      for (int port = 0; port < 4; port++) begin
        foreach (waiting[port][stream]) begin
          count += waiting[port][stream].size();
        end
      end
      return count;
    endfunction
  endclass

endpackage
