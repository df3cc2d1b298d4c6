// ---------------------------------------------------------------------------
// seg_path_tb.sv
// Unit test of transmit segmentation against the model
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module seg_path_tb;

  import ref_model_pkg::*;

  // ===========================================================================
  // Clock, reset and design
  // ===========================================================================

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    forever #500 core_clk = ~core_clk;
  end

  logic [511:0]     s_axis_tdata  = '0;
  logic [63:0]      s_axis_tkeep  = '0;
  logic             s_axis_tvalid = 1'b0;
  logic             s_axis_tready;
  logic             s_axis_tlast  = 1'b0;
  logic [1:0]       s_axis_tdest  = '0;
  logic [3:0][11:0] cfg_mtu;
  logic [3:0][11:0] cfg_mss;
  logic [3:0]       txs_valid;
  logic [3:0]       txs_ready     = '0;
  logic [3:0][127:0] txs_data;
  logic [3:0][15:0] txs_keep;
  logic [3:0]       txs_hdr;
  logic [3:0][7:0]  txs_index;
  logic [3:0]       txs_last;
  logic [3:0][11:0] txs_len;
  logic [3:0]       stat_tx_mtu_drop;
  logic             stat_s_datagram;

  seg_path u_seg_path (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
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
  // Settings
  // ===========================================================================

  string        test_name;
  int           seed        = 1;
  int           fault       = 0;
  int           errors      = 0;
  int           valid_pct   = 100;
  int           ready_pct   = 100;
  port_config_t port_config[4];

  // Expected frames and drops of each port, in order
  bytes_t       expected[4][$];
  int           expected_length[4][$];
  string        expected_name[4][$];
  int           expected_drops[4];
  int           datagram_count;

  // Beats of the stream, each with its port, already interleaved
  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [1:0]   port;
  } beat_t;

  beat_t        stream[$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // ===========================================================================
  // Datagram generation
  // ===========================================================================

  function automatic bytes_t random_bytes(input int count);
    bytes_t data;
    for (int i = 0; i < count; i++) begin
      data.push_back(8'($urandom));
    end
    return data;
  endfunction

  function automatic string describe(input bytes_t datagram);
    if (get16(datagram, 0) != ETHERTYPE_IPV4) begin
      return $sformatf("EtherType %04x", get16(datagram, 0));
    end
    if (datagram[13] != 8'd6) begin
      return $sformatf("protocol %0d", datagram[13]);
    end
    return $sformatf("TCP, IP header %0d, TCP header %0d, total %0d", 4 * datagram[4][3:0],
                     4 * datagram[4 * datagram[4][3:0] + 16][7:4], get16(datagram, 6));
  endfunction

  // Queue one datagram for a port and its expected frames
  task automatic add_datagram(input int port, input bytes_t datagram);
    segment_result result;
    bytes_t        frame;
    int            length;
    result = segment_datagram(datagram, port_config[port]);
    datagram_count++;
    if (result.dropped) begin
      expected_drops[port]++;
    end
    foreach (result.frames[i]) begin
      frame = result.frames[i].data;
      if (get16(frame, 12) == ETHERTYPE_IPV4) begin
        length = 14 + int'(get16(frame, 16));
      end else begin
        length = datagram.size() + 10;
      end
      expected[port].push_back(frame);
      expected_length[port].push_back(length);
      expected_name[port].push_back($sformatf("datagram %0d (%0d bytes, %s) segment %0d of %0d",
                                              datagram_count - 1, datagram.size(), describe(datagram), i,
                                              result.frames.size()));
    end
    add_beats(port, datagram);
  endtask

  // Beats of each port wait in a list of their own until the interleave
  beat_t port_beats[4][$];

  task automatic add_beats(input int port, input bytes_t datagram);
    beat_t beat;
    int    offset;
    offset = 0;
    while (offset < datagram.size()) begin
      beat.data = '0;
      beat.keep = '0;
      beat.port = 2'(port);
      for (int b = 0; b < 64; b++) begin
        if (offset + b < datagram.size()) begin
          beat.data[8*b +: 8] = datagram[offset + b];
          beat.keep[b]        = 1'b1;
        end
      end
      offset += 64;
      beat.last = offset >= datagram.size();
      port_beats[port].push_back(beat);
    end
  endtask

  function automatic bytes_t tcp_datagram(input int payload_length, input int ip_words, input int tcp_kind,
                                          input bit [7:0] flags);
    packet_fields_t fields;
    fields                 = default_fields();
    fields.seq             = $urandom;
    fields.ip_id           = 16'($urandom);
    fields.saddr           = $urandom;
    fields.daddr           = $urandom;
    fields.sport           = 16'($urandom);
    fields.dport           = 16'($urandom);
    fields.ip_option_words = ip_words;
    fields.tcp_options     = tcp_kind;
    fields.tcp_flags       = flags;
    return build_datagram(ETHERTYPE_IPV4, build_tcp_packet(fields, random_bytes(payload_length)));
  endfunction

  // IP options of random bytes, so that the header sums cover every option
  // byte. The IP checksum of the datagram itself is left stale.
  function automatic bytes_t long_datagram(input int payload_length, input int ip_words, input int tcp_kind,
                                           input bit [7:0] flags);
    bytes_t datagram;
    datagram = tcp_datagram(payload_length, ip_words, tcp_kind, flags);
    for (int i = 24; i < 24 + 4 * ip_words; i++) begin
      datagram[i] = 8'($urandom);
    end
    return datagram;
  endfunction

  // A packet that the port sends as it is, up to its total length or the
  // end of the datagram, or drops above the MTU
  task automatic add_unchanged(input int port, input bytes_t datagram, input string kind);
    int length;
    datagram_count++;
    length = int'(get16(datagram, 6));
    if (length > datagram.size() - 4) begin
      length = datagram.size() - 4;
    end
    if (int'(get16(datagram, 6)) > port_config[port].mtu) begin
      expected_drops[port]++;
    end else begin
      expected[port].push_back(build_frame(port_config[port].da, port_config[port].sa, ETHERTYPE_IPV4,
                                           slice(datagram, 4, length)));
      expected_length[port].push_back(14 + length);
      expected_name[port].push_back($sformatf("datagram %0d (%0d bytes, %s) unchanged", datagram_count - 1,
                                              datagram.size(), kind));
    end
    add_beats(port, datagram);
  endtask

  function automatic bytes_t udp_datagram(input int total_length);
    packet_fields_t fields;
    fields = default_fields();
    return build_datagram(ETHERTYPE_IPV4, build_udp_packet(fields, random_bytes(total_length - 28)));
  endfunction

  function automatic bytes_t raw_datagram(input bit [15:0] ethertype, input int length);
    return build_datagram(ethertype, random_bytes(length));
  endfunction

  function automatic bit [7:0] random_flags();
    bit [7:0] flags;
    flags = FLAG_ACK;
    if ($urandom_range(3) == 0) flags |= FLAG_PSH;
    if ($urandom_range(3) == 0) flags |= FLAG_FIN;
    if ($urandom_range(3) == 0) flags |= FLAG_CWR;
    if ($urandom_range(7) == 0) flags |= FLAG_ECE;
    return flags;
  endfunction

  // A mix of TCP shapes and sizes, with the other kinds now and then
  task automatic add_random(input int port, input int max_payload);
    int kind;
    int limit;
    kind = $urandom_range(99);
    if (kind < 70) begin
      int length;
      int ip_words;
      int tcp_kind;
      case ($urandom_range(3))
        0:       length = $urandom_range(0, 80);
        1:       length = $urandom_range(0, 3 * port_config[port].mss);
        default: length = $urandom_range(0, max_payload);
      endcase
      // The model cuts no segment below one byte, so options stay under the
      // MSS, and the headers stay within 80 bytes.
      ip_words = $urandom_range(0, 10);
      tcp_kind = $urandom_range(0, 3);
      if (40 + 4 * ip_words + tcp_option_bytes(tcp_kind) > 80) begin
        tcp_kind = TCP_OPTIONS_NONE;
      end
      if (effective_mss(port_config[port]) < 4 * ip_words + tcp_option_bytes(tcp_kind) + 8) begin
        ip_words = 0;
        tcp_kind = TCP_OPTIONS_NONE;
      end
      add_datagram(port, tcp_datagram(length, ip_words, tcp_kind, random_flags()));
    end else if (kind < 85) begin
      limit = port_config[port].mtu;
      add_datagram(port, udp_datagram($urandom_range(28, limit + 40)));
    end else begin
      limit = port_config[port].mtu;
      add_datagram(port, raw_datagram(16'h86DD, $urandom_range(1, limit + 40)));
    end
  endtask

  // Interleave the per-port beats into the stream
  task automatic interleave(input bit round_robin);
    int port;
    int turn;
    int left;
    turn = 0;
    forever begin
      left = 0;
      for (int p = 0; p < 4; p++) begin
        left += port_beats[p].size();
      end
      if (left == 0) begin
        break;
      end
      if (round_robin) begin
        port = turn;
        turn = (turn + 1) % 4;
        if (port_beats[port].size() == 0) begin
          continue;
        end
      end else begin
        do begin
          port = $urandom_range(3);
        end while (port_beats[port].size() == 0);
      end
      stream.push_back(port_beats[port].pop_front());
    end
  endtask

  // ===========================================================================
  // Stream driver
  // ===========================================================================

  int beats_sent;

  initial begin
    wait (core_rst_n);
    forever begin
      @(posedge core_clk);
      if (s_axis_tvalid & s_axis_tready) begin
        beats_sent++;
        s_axis_tvalid <= 1'b0;
      end
      if (!(s_axis_tvalid & ~s_axis_tready) && stream.size() != 0 && $urandom_range(99) < valid_pct) begin
        beat_t beat;
        beat = stream.pop_front();
        s_axis_tdata  <= beat.data;
        s_axis_tkeep  <= beat.keep;
        s_axis_tlast  <= beat.last;
        s_axis_tdest  <= beat.port;
        s_axis_tvalid <= 1'b1;
      end
    end
  end

  // With line_rate set, each port has two staging slots, freed as their
  // frames leave on the lanes at 16 bytes per 1.28 ns column, with the
  // preamble and the minimum gap. Otherwise txs_ready is random.
  bit     line_rate;
  int     stored[4];
  bit     writing[4];
  bit     lane_busy[4];
  longint lane_end[4];
  int     stored_length[4][$];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (lane_busy[p] && $time >= lane_end[p]) begin
        lane_busy[p] = 1'b0;
        stored[p]--;
      end
      if (!lane_busy[p] && stored_length[p].size() != 0) begin
        lane_busy[p] = 1'b1;
        lane_end[p]  = $time + 1280 * ((stored_length[p].pop_front() + 8 + 12 + 15) / 16);
      end
      if (core_rst_n && txs_valid[p] && txs_ready[p]) begin
        writing[p] = 1'b1;
        if (txs_hdr[p] && txs_last[p]) begin
          writing[p] = 1'b0;
          stored[p]++;
          stored_length[p].push_back((int'(txs_len[p]) < 60) ? 60 : int'(txs_len[p]));
        end
      end
      if (line_rate) begin
        txs_ready[p] <= core_rst_n & (writing[p] | (stored[p] < 2));
      end else begin
        txs_ready[p] <= core_rst_n & ($urandom_range(99) < ready_pct);
      end
    end
  end

  // ===========================================================================
  // Port monitors
  // ===========================================================================

  int received[4];
  int received_bytes[4];
  int drops_seen[4];
  int abandoned[4];
  int datagrams_seen;
  int frame_cycles[4][$];
  int frame_lengths[4][$];
  int first_frame_cycle[4];
  int last_frame_cycle[4];
  int cycle;

  always @(posedge core_clk) begin
    cycle++;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (stat_tx_mtu_drop[p]) begin
          drops_seen[p]++;
        end
      end
      if (stat_s_datagram) begin
        datagrams_seen++;
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_monitor
    logic [7:0] image[4096];
    bit         defined[4096];
    bit         header_seen;
    int         next_index;
    bit         payload_seen;

    initial begin
      header_seen  = 1'b0;
      payload_seen = 1'b0;
      foreach (defined[i]) begin
        defined[i] = 1'b0;
      end
    end

    always @(posedge core_clk) begin
      if (core_rst_n && txs_valid[port] && txs_ready[port]) begin
        if (!txs_hdr[port]) begin
          if (header_seen) begin
            fail($sformatf("port %0d: payload beat after a header beat", port));
          end
          // A datagram dropped at the MTU leaves its payload beats without a
          // header, and the next frame starts again from its own index
          if (payload_seen && int'(txs_index[port]) != next_index) begin
            abandoned[port]++;
            foreach (defined[i]) begin
              defined[i] = 1'b0;
            end
          end
          payload_seen = 1'b1;
          next_index   = int'(txs_index[port]) + 1;
        end else begin
          header_seen = 1'b1;
        end
        for (int b = 0; b < 16; b++) begin
          if (txs_keep[port][b]) begin
            image[16 * int'(txs_index[port]) + b]   = txs_data[port][8*b +: 8];
            defined[16 * int'(txs_index[port]) + b] = 1'b1;
          end
        end
        if (txs_hdr[port] && txs_last[port]) begin
          check_frame(port, int'(txs_len[port]), image, defined);
          foreach (defined[i]) begin
            defined[i] = 1'b0;
          end
          header_seen  = 1'b0;
          payload_seen = 1'b0;
        end
      end
    end
  end

  task automatic check_frame(input int port, input int length, input logic [7:0] image[4096], input bit defined[4096]);
    bytes_t frame;
    int     length_wanted;
    string  name;
    if (expected[port].size() == 0) begin
      fail($sformatf("port %0d: frame of %0d bytes with none expected", port, length));
      return;
    end
    frame         = expected[port].pop_front();
    length_wanted = expected_length[port].pop_front();
    name          = expected_name[port].pop_front();
    if (fault == 1 && received[port] == 3) begin
      frame[length_wanted - 1] = ~frame[length_wanted - 1];
    end
    if (length != length_wanted) begin
      fail($sformatf("port %0d frame %0d: length %0d, expected %0d", port, received[port], length, length_wanted));
    end
    for (int i = 12; i < length_wanted; i++) begin
      if (!defined[i]) begin
        fail($sformatf("port %0d frame %0d: byte %0d not sent", port, received[port], i));
        break;
      end
      if (image[i] !== frame[i]) begin
        fail($sformatf("port %0d frame %0d, %s: byte %0d is %02x, expected %02x", port, received[port], name,
                       i, image[i], frame[i]));
        break;
      end
    end
    if (received[port] == 0) begin
      first_frame_cycle[port] = cycle;
    end
    last_frame_cycle[port] = cycle;
    frame_cycles[port].push_back(cycle);
    frame_lengths[port].push_back(length);
    received[port]++;
    received_bytes[port] += length;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic configure(input int port, input int mtu, input int mss);
    port_config[port].da  = '0;
    port_config[port].sa  = '0;
    port_config[port].mtu = clamp_mtu(32'(mtu));
    port_config[port].mss = mss;
    cfg_mtu[port]         = 12'(port_config[port].mtu);
    cfg_mss[port]         = 12'(effective_mss(port_config[port]));
  endtask

  task automatic build_random();
    int mtu;
    for (int p = 0; p < 4; p++) begin
      mtu = (p == 0) ? 1500 : $urandom_range(68, 4000);
      configure(p, mtu, (p == 1) ? 4 : $urandom_range(8, 4000));
    end
    valid_pct = 70;
    ready_pct = 60;
    for (int n = 0; n < 160; n++) begin
      add_random($urandom_range(3), 9000);
    end
    interleave(1'b0);
  endtask

  // Every payload length modulo 64 with each header size, on each port
  task automatic build_lengths();
    configure(0, 1500, 1460);
    configure(1, 1500, 536);
    configure(2, 4000, 3000);
    configure(3, 576, 100);
    valid_pct = 100;
    ready_pct = 85;
    for (int length = 0; length < 200; length++) begin
      add_datagram(length % 4, tcp_datagram(length + 64 * (length % 3), length % 7, length % 4, random_flags()));
    end
    interleave(1'b1);
  endtask

  // Long datagrams, one port at a small MSS, with the rate of each port
  task automatic build_rate(input int small_mss, input bit lanes);
    line_rate = lanes;
    for (int p = 0; p < 4; p++) begin
      configure(p, 1500, (p == 0) ? small_mss : 1460);
    end
    valid_pct = 100;
    ready_pct = 100;
    for (int n = 0; n < 6; n++) begin
      for (int p = 0; p < 4; p++) begin
        add_datagram(p, tcp_datagram(32000, 0, 0, FLAG_ACK));
      end
    end
    interleave(1'b1);
  endtask

  // IP headers of 48 to 60 bytes, whose TCP fields lie past the first
  // beat, with each TCP option kind that keeps the headers within 80 bytes.
  // Then the packets of that kind that are sent unchanged: headers over 80
  // bytes, a data offset under 5, total lengths too short for the TCP or the
  // IP header, and headers cut short by the end of the datagram.
  task automatic build_long();
    bytes_t datagram;
    configure(0, 1500, 1460);
    configure(1, 576, 100);
    configure(2, 4000, 3000);
    configure(3, 1500, 536);
    valid_pct = 80;
    ready_pct = 70;
    for (int n = 0; n < 240; n++) begin
      int port;
      int ip_words;
      int tcp_kind;
      int length;
      port     = n % 4;
      ip_words = 7 + (n / 4) % 4;
      tcp_kind = (n / 16) % 4;
      if (40 + 4 * ip_words + tcp_option_bytes(tcp_kind) > 80) begin
        tcp_kind = TCP_OPTIONS_NONE;
      end
      case (n % 5)
        0:       length = 0;
        1:       length = $urandom_range(1, 64);
        2:       length = $urandom_range(65, 200);
        3:       length = $urandom_range(0, 3 * port_config[port].mss);
        default: length = $urandom_range(0, 9000);
      endcase
      add_datagram(port, long_datagram(length, ip_words, tcp_kind, random_flags()));
    end

    for (int port = 0; port < 4; port++) begin
      add_unchanged(port, long_datagram($urandom_range(0, 400), 8 + port % 3, TCP_OPTIONS_TIMESTAMP, FLAG_ACK),
                    "TCP header over 80 bytes");
      add_unchanged(port, long_datagram(1000, 10, TCP_OPTIONS_MSS, FLAG_ACK), "TCP header over 80 bytes");

      datagram = long_datagram($urandom_range(0, 300), 7 + port, TCP_OPTIONS_NONE, FLAG_ACK);
      datagram[4 + 4 * (12 + port) + 12] = 8'h40;
      add_unchanged(port, datagram, "TCP data offset 4");

      datagram = long_datagram(0, 7 + port, TCP_OPTIONS_NONE, FLAG_ACK);
      datagram = slice(datagram, 0, datagram.size() - 4);
      put16(datagram, 6, get16(datagram, 6) - 16'd4);
      add_unchanged(port, datagram, "total length under the TCP header");

      datagram = long_datagram(0, 7 + port, TCP_OPTIONS_NONE, FLAG_ACK);
      put16(datagram, 6, 16'(40 + 4 * port));
      add_unchanged(port, datagram, "total length under the IP header");

      datagram = long_datagram(0, 7, TCP_OPTIONS_TIMESTAMP, FLAG_ACK);
      datagram = slice(datagram, 0, 68 + 4 * port);
      add_unchanged(port, datagram, "TCP header cut by the datagram end");

      datagram = long_datagram(0, 7, TCP_OPTIONS_TIMESTAMP, FLAG_ACK);
      datagram = slice(datagram, 0, 52 + 4 * port);
      add_unchanged(port, datagram, "TCP header cut within the first beat");
    end
    interleave(1'b0);
  endtask

  int timeout_cycles;
  int idle_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%d", fault));
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      configure(p, 1500, 1460);
    end

    case (test_name)
      "random":   build_random();
      "lengths":  build_lengths();
      "rate":     build_rate(1460, 1'b0);
      "rate536":  build_rate(536, 1'b0);
      "line":     build_rate(1460, 1'b1);
      "line536":  build_rate(536, 1'b1);
      "long":     build_long();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    void'($value$plusargs("valid=%d", valid_pct));
    void'($value$plusargs("ready=%d", ready_pct));

    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;

    // Run until every expected frame has arrived and the design is quiet
    idle_cycles = 0;
    timeout_cycles = 0;
    forever begin
      int left;
      @(posedge core_clk);
      left = 0;
      for (int p = 0; p < 4; p++) begin
        left += expected[p].size();
      end
      if (left == 0 && stream.size() == 0 && !s_axis_tvalid) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
      if (idle_cycles == 200) begin
        break;
      end
      timeout_cycles++;
      if (timeout_cycles == 2000000) begin
        fail($sformatf("time-out with %0d frames and %0d beats left", left, stream.size()));
        for (int p = 0; p < 4; p++) begin
          if (expected[p].size() != 0) begin
            $display("  port %0d (MTU %0d, MSS %0d) waits for %s", p, port_config[p].mtu, port_config[p].mss,
                     expected_name[p][0]);
          end
        end
        break;
      end
    end

    for (int p = 0; p < 4; p++) begin
      if (expected[p].size() != 0) begin
        fail($sformatf("port %0d: %0d frames not received", p, expected[p].size()));
      end
      if (abandoned[p] > drops_seen[p]) begin
        fail($sformatf("port %0d: %0d frames left without a header, more than the %0d drops", p, abandoned[p],
                       drops_seen[p]));
      end
      if (drops_seen[p] != expected_drops[p]) begin
        fail($sformatf("port %0d: %0d MTU drops counted, expected %0d", p, drops_seen[p], expected_drops[p]));
      end
    end
    if (datagrams_seen != datagram_count) begin
      fail($sformatf("%0d datagrams counted, expected %0d", datagrams_seen, datagram_count));
    end

    $display("SUMMARY test %s: %0d datagrams, frames %0d %0d %0d %0d, drops %0d %0d %0d %0d, %0d cycles",
             test_name, datagram_count, received[0], received[1], received[2], received[3],
             drops_seen[0], drops_seen[1], drops_seen[2], drops_seen[3], cycle);
    if (test_name.substr(0, 3) == "rate" || test_name.substr(0, 3) == "line") begin
      // Rates over the window in which every port is sending
      int window_start;
      int window_end;
      window_start = 0;
      window_end   = cycle;
      for (int p = 0; p < 4; p++) begin
        window_start = (first_frame_cycle[p] > window_start) ? first_frame_cycle[p] : window_start;
        window_end   = (last_frame_cycle[p] < window_end) ? last_frame_cycle[p] : window_end;
      end
      for (int p = 0; p < 4; p++) begin
        int bytes;
        bytes = 0;
        foreach (frame_cycles[p][i]) begin
          if (frame_cycles[p][i] > window_start && frame_cycles[p][i] <= window_end) begin
            bytes += frame_lengths[p][i];
          end
        end
        $display("FIGURE port%0d_gbps %0.2f", p, 8.0 * bytes / real'(window_end - window_start));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d problems)", errors);
    end
    $finish;
  end

endmodule
