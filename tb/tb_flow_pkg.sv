// ---------------------------------------------------------------------------
// tb_flow_pkg.sv
// TCP flows and frame builders for the testbench
// ---------------------------------------------------------------------------

package tb_flow_pkg;

  import ref_model_pkg::*;
  import tb_pkg::*;

  localparam bit [47:0] RX_DA = 48'h02_00_00_00_AA_01;
  localparam bit [47:0] RX_SA = 48'h02_00_00_00_BB_02;

  // ===========================================================================
  // One TCP flow
  // ===========================================================================

  class tcp_flow;
    packet_fields_t fields;
    int             port;
    int             index;
    int             frames;

    function new(int port_index, int flow_index, random_source generator);
      fields = default_fields();
      port   = port_index;
      index  = flow_index;
      frames = 0;
      fields.saddr = {8'd10, 8'(port_index), generator.next()[15:0]};
      fields.daddr = {8'd10, 8'd200, 16'(flow_index)};
      fields.sport = 16'(1024 + generator.range(0, 60000));
      fields.dport = 16'(flow_index);
      fields.seq   = generator.next();
      fields.ack   = generator.next();
      fields.ip_id = generator.next()[15:0];
      fields.ts_value = generator.next();
      fields.ts_echo  = generator.next();
    endfunction

    // Next in-order frame of the flow; the sequence number moves on by the payload
    function automatic frame_item next_frame(int payload_len, bit [7:0] flags);
      bytes_t    payload;
      bytes_t    net;
      bytes_t    bytes;
      frame_item frame;
      fields.tcp_flags = flags;
      payload = make_payload(fields.seq ^ {fields.sport, fields.dport}, payload_len);
      net   = build_tcp_packet(fields, payload);
      bytes = build_frame(RX_DA, RX_SA, ETHERTYPE_IPV4, net);
      frame = new(bytes);
      fields.seq   += 32'(payload_len);
      fields.ack   += 32'd1;
      fields.ip_id += 16'd1;
      fields.window = fields.window + 16'd8;
      frames++;
      return frame;
    endfunction

    // Frame whose payload length makes a given frame length
    function automatic frame_item frame_of_length(int frame_len, bit [7:0] flags);
      int header;
      header = 14 + 20 + 4 * fields.ip_option_words + 20 + tcp_option_bytes(fields.tcp_options);
      return next_frame(frame_len - header, flags);
    endfunction
  endclass

  // ===========================================================================
  // Datagrams toward Ethernet
  // ===========================================================================

  function automatic bytes_t tcp_datagram(inout packet_fields_t fields, input int payload_len);
    bytes_t payload;
    bytes_t net;
    payload = make_payload(fields.seq ^ 32'h5A5A0000, payload_len);
    net = build_tcp_packet(fields, payload);
    fields.seq   += 32'(payload_len);
    fields.ip_id += 16'd64;
    return build_datagram(ETHERTYPE_IPV4, net);
  endfunction

  function automatic bytes_t udp_datagram(input packet_fields_t fields, input int total_len);
    bytes_t payload;
    bytes_t net;
    payload = make_payload(fields.ip_id, total_len - 28);
    net = build_udp_packet(fields, payload);
    return build_datagram(ETHERTYPE_IPV4, net);
  endfunction

  function automatic bytes_t raw_datagram(input bit [15:0] ethertype, input int length,
                                          input bit [31:0] seed);
    bytes_t net;
    net = make_payload(seed, length);
    return build_datagram(ethertype, net);
  endfunction

  function automatic frame_item frame_from_net(input bit [15:0] ethertype, input bytes_t net);
    bytes_t    bytes;
    frame_item frame;
    bytes = build_frame(RX_DA, RX_SA, ethertype, net);
    frame = new(bytes);
    return frame;
  endfunction

endpackage
