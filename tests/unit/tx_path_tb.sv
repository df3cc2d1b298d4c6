// ---------------------------------------------------------------------------
// tx_path_tb.sv
// Transmit path from s_axis through seg_path and tx_path
// ---------------------------------------------------------------------------

module tx_path_tb #(
  parameter int LANE_FIFO_DEPTH = 8
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam int CORE_PERIOD = 1000;

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [3:0] tx_clk = '0;
  logic [3:0] tx_rst_n = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Transmit clocks of 781.25 MHz with slightly different periods per port
  always #640 tx_clk[0] = ~tx_clk[0];
  always #641 tx_clk[1] = ~tx_clk[1];
  always #639 tx_clk[2] = ~tx_clk[2];
  always #640 tx_clk[3] = ~tx_clk[3];

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [511:0]      s_axis_tdata;
  logic [63:0]       s_axis_tkeep;
  logic              s_axis_tvalid;
  logic              s_axis_tready;
  logic              s_axis_tlast;
  logic [1:0]        s_axis_tdest;
  logic [3:0][11:0]  cfg_mtu;
  logic [3:0][11:0]  cfg_mss;
  logic [3:0][47:0]  cfg_mac_da;
  logic [3:0][47:0]  cfg_mac_sa;

  logic [3:0]        seg_txs_valid;
  logic [3:0]        seg_txs_ready;
  logic [3:0][127:0] seg_txs_data;
  logic [3:0][15:0]  seg_txs_keep;
  logic [3:0]        seg_txs_hdr;
  logic [3:0][7:0]   seg_txs_index;
  logic [3:0]        seg_txs_last;
  logic [3:0][11:0]  seg_txs_len;

  logic [3:0]        txs_valid;
  logic [3:0]        txs_ready;
  logic [3:0][127:0] txs_data;
  logic [3:0][15:0]  txs_keep;
  logic [3:0]        txs_hdr;
  logic [3:0][7:0]   txs_index;
  logic [3:0]        txs_last;
  logic [3:0][11:0]  txs_len;

  // A port set in direct takes its txs beats from the bench instead of
  // seg_path, which then sees txs_ready low on that port.
  logic [3:0]        direct = '0;
  logic [3:0]        drive_valid = '0;
  logic [3:0][127:0] drive_data = '0;
  logic [3:0][15:0]  drive_keep = '0;
  logic [3:0]        drive_hdr = '0;
  logic [3:0][7:0]   drive_index = '0;
  logic [3:0]        drive_last = '0;
  logic [3:0][11:0]  drive_len = '0;

  logic [3:0]        stat_tx_mtu_drop;
  logic              stat_s_datagram;
  logic [3:0]        stat_tx_frame;

  logic [3:0][3:0][35:0] tx_data;
  logic [3:0][3:0]       tx_fclk;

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
    .txs_valid        (seg_txs_valid),
    .txs_ready        (seg_txs_ready),
    .txs_data         (seg_txs_data),
    .txs_keep         (seg_txs_keep),
    .txs_hdr          (seg_txs_hdr),
    .txs_index        (seg_txs_index),
    .txs_last         (seg_txs_last),
    .txs_len          (seg_txs_len),
    .stat_tx_mtu_drop (stat_tx_mtu_drop),
    .stat_s_datagram  (stat_s_datagram)
  );

  assign seg_txs_ready = txs_ready & ~direct;

  for (genvar port = 0; port < 4; port++) begin : g_txs_select
    assign txs_valid[port] = direct[port] ? drive_valid[port] : seg_txs_valid[port];
    assign txs_data[port]  = direct[port] ? drive_data[port] : seg_txs_data[port];
    assign txs_keep[port]  = direct[port] ? drive_keep[port] : seg_txs_keep[port];
    assign txs_hdr[port]   = direct[port] ? drive_hdr[port] : seg_txs_hdr[port];
    assign txs_index[port] = direct[port] ? drive_index[port] : seg_txs_index[port];
    assign txs_last[port]  = direct[port] ? drive_last[port] : seg_txs_last[port];
    assign txs_len[port]   = direct[port] ? drive_len[port] : seg_txs_len[port];
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    tx_path #(
      .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
    ) u_tx_path (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .tx_clk        (tx_clk[port]),
      .tx_rst_n      (tx_rst_n[port]),
      .txs_valid     (txs_valid[port]),
      .txs_ready     (txs_ready[port]),
      .txs_data      (txs_data[port]),
      .txs_keep      (txs_keep[port]),
      .txs_hdr       (txs_hdr[port]),
      .txs_index     (txs_index[port]),
      .txs_last      (txs_last[port]),
      .txs_len       (txs_len[port]),
      .cfg_mac_da    (cfg_mac_da[port]),
      .cfg_mac_sa    (cfg_mac_sa[port]),
      .stat_tx_frame (stat_tx_frame[port]),
      .tx_fclk_0     (tx_fclk[port][0]),
      .tx_fclk_1     (tx_fclk[port][1]),
      .tx_fclk_2     (tx_fclk[port][2]),
      .tx_fclk_3     (tx_fclk[port][3]),
      .tx_data_0     (tx_data[port][0]),
      .tx_data_1     (tx_data[port][1]),
      .tx_data_2     (tx_data[port][2]),
      .tx_data_3     (tx_data[port][3])
    );
  end

  // ===========================================================================
  // Reference model
  // ===========================================================================

  typedef byte unsigned bytes_t[$];

  int     seed;
  bit     dump_frames;
  int     fault;
  int     errors;
  bytes_t expected [4][$];
  int     expected_drops [4];
  int     datagrams_sent;
  int     frames_checked [4];
  longint frame_bytes [4];
  int     expected_base [4];
  int     lost_frames [4];

  function automatic int checksum(bytes_t data, int start, int length, int initial_sum);
    int sum;
    sum = initial_sum;
    for (int index = 0; index < length; index += 2) begin
      sum += int'(data[start + index]) << 8;
      if (index + 1 < length) begin
        sum += int'(data[start + index + 1]);
      end
    end
    while (sum > 'hFFFF) begin
      sum = (sum & 'hFFFF) + (sum >> 16);
    end
    return sum;
  endfunction

  function automatic void put16(ref bytes_t data, input int offset, input int value);
    data[offset]     = byte'(value >> 8);
    data[offset + 1] = byte'(value);
  endfunction

  function automatic int get16(bytes_t data, int offset);
    return (int'(data[offset]) << 8) | int'(data[offset + 1]);
  endfunction

  function automatic void add_frame(int port, bytes_t packet, int ethertype);
    bytes_t frame;
    for (int index = 0; index < 6; index++) begin
      frame.push_back(byte'(cfg_mac_da[port] >> (40 - 8*index)));
    end
    for (int index = 0; index < 6; index++) begin
      frame.push_back(byte'(cfg_mac_sa[port] >> (40 - 8*index)));
    end
    frame.push_back(byte'(ethertype >> 8));
    frame.push_back(byte'(ethertype));
    foreach (packet[index]) begin
      frame.push_back(packet[index]);
    end
    while (frame.size() < 60) begin
      frame.push_back(8'h00);
    end
    expected[port].push_back(frame);
  endfunction

  // Expected frames of one datagram
  function automatic void model_datagram(int port, bytes_t datagram);
    int ethertype;
    int ihl;
    int ip_length;
    int total_length;
    int data_offset;
    int header_length;
    int mtu;
    int mss;
    int segment;
    int payload_length;
    int available;
    int segments;
    bit ipv4;
    bit tcp;
    bytes_t packet;

    mtu = int'(cfg_mtu[port]);
    mss = int'(cfg_mss[port]);
    if (mss > mtu - 40) mss = mtu - 40;
    if (mss < 8) mss = 8;

    ethertype = get16(datagram, 0);
    for (int index = 4; index < datagram.size(); index++) begin
      packet.push_back(datagram[index]);
    end

    ipv4 = (ethertype == 'h0800) & (packet.size() >= 20) & (packet[0][7:4] == 4) & (packet[0][3:0] >= 5);
    tcp  = 1'b0;
    if (ipv4) begin
      ihl          = int'(packet[0][3:0]);
      ip_length    = 4 * ihl;
      total_length = get16(packet, 2);
      if ((packet[9] == 6) && ((get16(packet, 6) & 'h3FFF) == 0) && (packet.size() >= ip_length + 20)) begin
        data_offset   = int'(packet[ip_length + 12][7:4]);
        header_length = ip_length + 4 * data_offset;
        tcp = (data_offset >= 5) && (header_length <= 80) && (total_length >= header_length)
            && (packet.size() >= header_length);
      end
    end

    if (!tcp) begin
      int length;
      length = ipv4 ? total_length : packet.size();
      if (length > mtu) begin
        expected_drops[port]++;
      end else begin
        bytes_t sent;
        for (int index = 0; index < length && index < packet.size(); index++) begin
          sent.push_back(packet[index]);
        end
        add_frame(port, sent, ethertype);
      end
      return;
    end

    // Segmentation
    segment = mss - (ip_length - 20) - (4 * data_offset - 20);
    if (fault == 2) segment = mss;
    if (segment < 8) segment = 8;
    payload_length = total_length - header_length;
    available      = packet.size() - header_length;
    if (available < payload_length) payload_length = available;
    segments = (payload_length + segment - 1) / segment;
    if (segments == 0) segments = 1;

    for (int index = 0; index < segments; index++) begin
      bytes_t frame_packet;
      int     length;
      int     flags;
      int     sum;
      longint seq;
      length = payload_length - index * segment;
      if (length > segment) length = segment;
      for (int offset = 0; offset < header_length + length; offset++) begin
        frame_packet.push_back(packet[offset < header_length ? offset : offset + index * segment]);
      end
      put16(frame_packet, 2, header_length + length);
      put16(frame_packet, 4, (get16(packet, 4) + index) & 'hFFFF);
      put16(frame_packet, 10, 0);
      put16(frame_packet, 10, ~checksum(frame_packet, 0, ip_length, 0) & 'hFFFF);
      seq = (longint'(get16(packet, ip_length + 4)) << 16) | longint'(get16(packet, ip_length + 6));
      seq = (seq + longint'(index) * longint'(segment)) & 'hFFFF_FFFF;
      put16(frame_packet, ip_length + 4, int'(seq >> 16));
      put16(frame_packet, ip_length + 6, int'(seq & 'hFFFF));
      flags = int'(packet[ip_length + 13]);
      if (index != segments - 1) flags &= ~'h09;
      if (index != 0) flags &= ~'h80;
      frame_packet[ip_length + 13] = byte'(flags);
      put16(frame_packet, ip_length + 16, 0);
      sum = checksum(frame_packet, 12, 8, 0);
      sum = checksum(frame_packet, ip_length, header_length - ip_length + length, sum + 6 + header_length - ip_length + length);
      put16(frame_packet, ip_length + 16, ~sum & 'hFFFF);
      if (fault == 1 && index == 0) frame_packet[ip_length + 16] ^= 8'h01;
      add_frame(port, frame_packet, ethertype);
    end
  endfunction

  // ===========================================================================
  // Datagram builders
  // ===========================================================================

  function automatic bytes_t tcp_datagram(int payload_length, int ip_options, int tcp_options, int flags,
                                          bit fragment);
    bytes_t datagram;
    int ip_length;
    int header_length;
    ip_length     = 20 + ip_options;
    header_length = ip_length + 20 + tcp_options;
    datagram.push_back(8'h08);
    datagram.push_back(8'h00);
    datagram.push_back(8'h00);
    datagram.push_back(8'h00);
    datagram.push_back(byte'('h40 | (ip_length / 4)));
    datagram.push_back(byte'($urandom_range(0, 255) & 'hFC));
    datagram.push_back(byte'((header_length + payload_length) >> 8));
    datagram.push_back(byte'(header_length + payload_length));
    datagram.push_back(byte'($urandom_range(0, 255)));
    datagram.push_back(byte'($urandom_range(0, 255)));
    datagram.push_back(fragment ? 8'h20 : 8'h40);
    datagram.push_back(8'h00);
    datagram.push_back(8'd64);
    datagram.push_back(8'd6);
    datagram.push_back(8'h00);
    datagram.push_back(8'h00);
    for (int index = 0; index < 8; index++) datagram.push_back(byte'($urandom_range(0, 255)));
    for (int index = 0; index < ip_options; index++) datagram.push_back(8'h01);
    for (int index = 0; index < 12; index++) datagram.push_back(byte'($urandom_range(0, 255)));
    datagram.push_back(byte'(((20 + tcp_options) / 4) << 4));
    datagram.push_back(byte'(flags));
    for (int index = 0; index < 6; index++) datagram.push_back(byte'($urandom_range(0, 255)));
    for (int index = 0; index < tcp_options; index++) begin
      if (tcp_options == 12 && index < 4) begin
        datagram.push_back((index < 2) ? 8'h01 : (index == 2 ? 8'h08 : 8'h0A));
      end else begin
        datagram.push_back(byte'($urandom_range(0, 255)));
      end
    end
    for (int index = 0; index < payload_length; index++) datagram.push_back(byte'($urandom_range(0, 255)));
    return datagram;
  endfunction

  function automatic bytes_t udp_datagram(int packet_length);
    bytes_t datagram;
    datagram = tcp_datagram(packet_length - 40, 0, 0, 'h10, 1'b0);
    datagram[4 + 9] = 8'd17;
    return datagram;
  endfunction

  function automatic bytes_t raw_datagram(int ethertype, int packet_length);
    bytes_t datagram;
    datagram.push_back(byte'(ethertype >> 8));
    datagram.push_back(byte'(ethertype));
    datagram.push_back(8'h00);
    datagram.push_back(8'h00);
    for (int index = 0; index < packet_length; index++) datagram.push_back(byte'($urandom_range(0, 255)));
    return datagram;
  endfunction

  // ===========================================================================
  // s_axis driver
  // ===========================================================================

  bytes_t pending [4][$];
  int     idle_percent;

  task automatic queue_datagram(int port, bytes_t datagram);
    model_datagram(port, datagram);
    pending[port].push_back(datagram);
  endtask

  int  offset [4];
  bit  round_robin;
  int  last_port = 3;

  task automatic drive();
    int port;
    int candidates [$];
    s_axis_tvalid = 1'b0;
    forever begin
      @(posedge core_clk);
      #1;
      if (!core_rst_n) begin
        s_axis_tvalid = 1'b0;
        continue;
      end
      if (s_axis_tvalid & s_axis_tready_sampled) begin
        port = int'(s_axis_tdest);
        offset[port] += 64;
        if (s_axis_tlast) begin
          void'(pending[port].pop_front());
          offset[port] = 0;
          datagrams_sent++;
        end
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid) begin
        candidates.delete();
        for (int index = 0; index < 4; index++) begin
          if (pending[index].size() != 0) candidates.push_back(index);
        end
        if (candidates.size() != 0 && $urandom_range(0, 99) >= idle_percent) begin
          if (round_robin) begin
            port = -1;
            for (int step = 1; step <= 4 && port < 0; step++) begin
              if (pending[(last_port + step) % 4].size() != 0) port = (last_port + step) % 4;
            end
            last_port = port;
          end else begin
            port = candidates[$urandom_range(0, candidates.size() - 1)];
          end
          s_axis_tdest  = 2'(port);
          s_axis_tdata  = '0;
          s_axis_tkeep  = '0;
          for (int index = 0; index < 64 && offset[port] + index < pending[port][0].size(); index++) begin
            s_axis_tdata[8*index +: 8] = pending[port][0][offset[port] + index];
            s_axis_tkeep[index]        = 1'b1;
          end
          s_axis_tlast  = offset[port] + 64 >= pending[port][0].size();
          s_axis_tvalid = 1'b1;
        end
      end
    end
  endtask

  logic s_axis_tready_sampled;

  always @(posedge core_clk) begin
    s_axis_tready_sampled <= s_axis_tready;
  end

  // ===========================================================================
  // Lane monitors
  // ===========================================================================

  bit     in_frame [4];
  bit     reset_seen [4];
  bit     gap_ok [4];
  bytes_t received [4];
  longint first_frame_time [4];
  longint last_frame_time [4];

  task automatic check_frame(int port);
    bytes_t want;
    if (expected[port].size() == 0) begin
      $display("ERROR port %0d: unexpected frame of %0d bytes", port, received[port].size());
      errors++;
      return;
    end
    want = expected[port].pop_front();
    expected_base[port]++;
    if (want.size() != received[port].size()) begin
      $display("ERROR port %0d frame %0d: length %0d, expected %0d", port, frames_checked[port],
               received[port].size(), want.size());
      errors++;
    end else begin
      foreach (want[index]) begin
        if (want[index] != received[port][index]) begin
          $display("ERROR port %0d frame %0d: byte %0d is %02x, expected %02x", port, frames_checked[port],
                   index, received[port][index], want[index]);
          if (dump_frames) begin
            for (int dump = 0; dump < want.size(); dump++) begin
              $write("%02x/%02x ", received[port][dump], want[dump]);
            end
            $display("");
          end
          errors++;
          break;
        end
      end
    end
    frames_checked[port]++;
    frame_bytes[port] += received[port].size();
    if (frames_checked[port] == 1) first_frame_time[port] = $time;
    last_frame_time[port] = $time;
  endtask

  for (genvar port = 0; port < 4; port++) begin : g_monitor
    always @(negedge tx_clk[port]) begin
      logic [15:0][7:0] column;
      logic [15:0]      control;
      // Lanes are checked from the first edge after the reset was seen, since
      // its assertion may fall on this very edge.
      if (!(tx_rst_n[port] & core_rst_n)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (reset_seen[port] && tx_data[port][lane] !== {4'b1111, {4{8'h07}}}) begin
            $display("ERROR port %0d lane %0d: %09x in reset, expected idle", port, lane, tx_data[port][lane]);
            errors++;
          end
        end
        in_frame[port]   = 1'b0;
        gap_ok[port]     = 1'b1;
        reset_seen[port] = 1'b1;
      end else begin
        reset_seen[port] = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          for (int byte_index = 0; byte_index < 4; byte_index++) begin
            column[4*lane + byte_index]  = tx_data[port][lane][8*byte_index +: 8];
            control[4*lane + byte_index] = tx_data[port][lane][32 + byte_index];
          end
        end
        if (!in_frame[port]) begin
          if (control[0] && column[0] == 8'hFB) begin
            if (!gap_ok[port]) begin
              $display("ERROR port %0d: start column without a gap before it", port);
              errors++;
            end
            if (control[15:1] != 15'd0 || column[7:1] != {8'hD5, {6{8'h55}}}) begin
              $display("ERROR port %0d: bad start column", port);
              errors++;
            end
            received[port].delete();
            for (int byte_index = 8; byte_index < 16; byte_index++) received[port].push_back(column[byte_index]);
            in_frame[port] = 1'b1;
          end else begin
            for (int byte_index = 0; byte_index < 16; byte_index++) begin
              if (!control[byte_index] || column[byte_index] != 8'h07) begin
                $display("ERROR port %0d: bad idle column", port);
                errors++;
                break;
              end
            end
            gap_ok[port] = 1'b1;
          end
        end else begin
          bit ended;
          ended = 1'b0;
          for (int byte_index = 0; byte_index < 16; byte_index++) begin
            if (ended) begin
              if (!control[byte_index] || column[byte_index] != 8'h07) begin
                $display("ERROR port %0d: byte after terminate is not idle", port);
                errors++;
              end
            end else if (!control[byte_index]) begin
              received[port].push_back(column[byte_index]);
            end else if (column[byte_index] == 8'hFD) begin
              ended = 1'b1;
              gap_ok[port] = byte_index <= 7;
            end else begin
              $display("ERROR port %0d: control byte %02x inside a frame", port, column[byte_index]);
              errors++;
              ended = 1'b1;
            end
          end
          if (ended) begin
            in_frame[port] = 1'b0;
            check_frame(port);
          end
        end
      end
    end
  end


  // ===========================================================================
  // Event counts
  // ===========================================================================

  int drops_seen [4];
  int datagrams_seen;
  int tx_frames_seen [4];

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int port = 0; port < 4; port++) begin
        drops_seen[port]     += int'(stat_tx_mtu_drop[port]);
        tx_frames_seen[port] += int'(stat_tx_frame[port]);
      end
      datagrams_seen += int'(stat_s_datagram);
    end
  end

  // ===========================================================================
  // Core-side output timing
  // ===========================================================================

  // Registers outside the transmit reset sample txs_ready, so in the runs
  // that set check_edges every core-side output of tx_path must change only
  // in the time step of a rising core_clk edge.
  longint core_edge_time = -1;
  bit     check_edges;

  always @(posedge core_clk) begin
    core_edge_time = $time;
  end

  for (genvar port = 0; port < 4; port++) begin : g_edge_check
    always @(txs_ready[port] or stat_tx_frame[port]) begin
      if (check_edges && core_rst_n && $time != core_edge_time) begin
        $display("ERROR port %0d: txs_ready %0d, stat_tx_frame %0d changed %0d ps after a core clock edge (tx_rst_n %0d)",
                 port, txs_ready[port], stat_tx_frame[port], $time - core_edge_time, tx_rst_n[port]);
        errors++;
      end
    end
  end

  // ===========================================================================
  // Direct txs driver
  // ===========================================================================

  logic [3:0] direct_taken;
  int         direct_beats [4];
  int         payload_beats [4];

  always @(posedge core_clk) begin
    direct_taken <= txs_valid & txs_ready & direct;
    for (int port = 0; port < 4; port++) begin
      if (txs_valid[port] & txs_ready[port] & direct[port]) begin
        direct_beats[port]++;
      end
      if (txs_valid[port] & txs_ready[port] & ~txs_hdr[port]) begin
        payload_beats[port]++;
      end
    end
  end

  // Called just after a core_clk edge, returns just after the edge that
  // takes the beat.
  task automatic direct_beat(int port, logic [127:0] data, logic [15:0] keep, bit hdr, int index, bit last,
                             int length);
    drive_data[port]  = data;
    drive_keep[port]  = keep;
    drive_hdr[port]   = hdr;
    drive_index[port] = 8'(index);
    drive_last[port]  = last;
    drive_len[port]   = 12'(length);
    drive_valid[port] = 1'b1;
    do begin
      @(posedge core_clk);
      #1;
    end while (!direct_taken[port]);
    drive_valid[port] = 1'b0;
  endtask

  function automatic logic [127:0] beat_data(bytes_t frame, int index);
    logic [127:0] data;
    data = '0;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (16 * index + byte_index < frame.size()) begin
        data[8*byte_index +: 8] = frame[16 * index + byte_index];
      end
    end
    return data;
  endfunction

  function automatic logic [15:0] beat_keep(int length, int index, int from);
    logic [15:0] keep;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      keep[byte_index] = (16 * index + byte_index >= from) && (16 * index + byte_index < length);
    end
    return keep;
  endfunction

  // Payload beats from index 2 with header beats 0 and 1 (frame bytes 12 to
  // 31), or, with header_only, header beats alone for a frame of up to 96
  // bytes. The expected lane frame is queued first.
  task automatic direct_frame(int port, int length, bit header_only);
    bytes_t frame;
    bytes_t packet;
    int     beats;
    int     header_beats;

    for (int index = 0; index < length; index++) begin
      frame.push_back(byte'($urandom_range(0, 255)));
    end
    for (int index = 14; index < length; index++) begin
      packet.push_back(frame[index]);
    end
    add_frame(port, packet, get16(frame, 12));

    beats        = (length + 15) / 16;
    header_beats = header_only ? beats : 2;
    if (!header_only) begin
      for (int index = 2; index < beats; index++) begin
        direct_beat(port, beat_data(frame, index), beat_keep(length, index, 32), 1'b0, index, 1'b0, 0);
      end
    end
    for (int index = 0; index < header_beats; index++) begin
      direct_beat(port, beat_data(frame, index), beat_keep(length, index, 12), 1'b1, index,
                  index == header_beats - 1, length);
    end
  endtask

  // Payload beats from index 2 followed by no header beat
  task automatic headerless_run(int port, int beats);
    logic [127:0] data;
    for (int index = 2; index < 2 + beats; index++) begin
      for (int word = 0; word < 4; word++) begin
        data[32*word +: 32] = $urandom;
      end
      direct_beat(port, data, 16'hFFFF, 1'b0, index, 1'b0, 0);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Frames are numbered by their first beat accepted on txs. A transmit
  // reset loses every frame begun before it, whether held, being sent or
  // still arriving, so the next frame on the lanes is the next one to start.
  int     txs_next_frame [4];
  bit     txs_open [4];
  longint core_release_time;
  bit     watch_release;
  int     reset_edges [4];

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int port = 0; port < 4; port++) begin
        if (txs_valid[port] & txs_ready[port]) begin
          if (!txs_open[port]) begin
            txs_open[port] = 1'b1;
            txs_next_frame[port]++;
          end
          if (txs_hdr[port] & txs_last[port]) begin
            txs_open[port] = 1'b0;
          end
        end
      end
      if (watch_release && s_axis_tvalid && s_axis_tready) begin
        watch_release = 1'b0;
        if ($time - core_release_time > 16 * CORE_PERIOD) begin
          $display("ERROR first beat after core reset taken %0d ps after release", $time - core_release_time);
          errors++;
        end
      end
    end
    // The core side takes tx_rst_n through a two-stage synchronizer, so
    // txs_ready is sampled low from the fourth edge of a transmit reset.
    for (int port = 0; port < 4; port++) begin
      reset_edges[port] = tx_rst_n[port] ? 0 : reset_edges[port] + 1;
      if ((reset_edges[port] > 3 || !core_rst_n) && txs_ready[port]) begin
        $display("ERROR port %0d: txs_ready high in reset", port);
        errors++;
      end
    end
    if (!core_rst_n && s_axis_tready) begin
      $display("ERROR s_axis_tready high in core reset");
      errors++;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_tx_reset
    // Beats taken up to the third core_clk edge of the reset, before
    // txs_ready has fallen, still belong to the frames that it discards.
    always @(negedge tx_rst_n[port]) begin
      if (core_rst_n) begin
        in_frame[port] = 1'b0;
        repeat (3) @(posedge core_clk);
        #1;
      end
      if (core_rst_n) begin
        while (expected[port].size() != 0 && expected_base[port] < txs_next_frame[port]) begin
          void'(expected[port].pop_front());
          expected_base[port]++;
          lost_frames[port]++;
        end
      end
    end
  end

  task automatic tx_reset(int port, int length);
    tx_rst_n[port] = 1'b0;
    #(length);
    tx_rst_n[port] = 1'b1;
  endtask

  // The model restarts with the design, and the next datagram is presented
  // in the first cycle after release.
  task automatic core_reset(int length, int tx_length);
    core_rst_n = 1'b0;
    if (tx_length != 0) begin
      tx_rst_n = '0;
    end
    for (int port = 0; port < 4; port++) begin
      pending[port].delete();
      expected[port].delete();
      in_frame[port]       = 1'b0;
      offset[port]         = 0;
      expected_base[port]  = 0;
      txs_next_frame[port] = 0;
      txs_open[port]       = 1'b0;
      lost_frames[port]    = 0;
      expected_drops[port] = 0;
      drops_seen[port]     = 0;
      tx_frames_seen[port] = 0;
      frames_checked[port] = 0;
      frame_bytes[port]    = 0;
    end
    datagrams_sent = 0;
    datagrams_seen = 0;
    if (tx_length != 0) begin
      #(tx_length);
      tx_rst_n = '1;
      #(length - tx_length);
    end else begin
      #(length);
    end
    core_rst_n = 1'b1;
    core_release_time = $time;
    watch_release     = 1'b1;
    queue_datagram($urandom_range(0, 3), tcp_datagram($urandom_range(1, 3000), 0, 12, 'h18, 1'b0));
  endtask

  // A random phase against every clock
  task automatic random_delay(int low_ns, int high_ns);
    #($urandom_range(low_ns, high_ns) * 1000 + $urandom_range(1, 999));
  endtask

  task automatic tcp_traffic(int count);
    for (int index = 0; index < count; index++) begin
      queue_datagram($urandom_range(0, 3), tcp_datagram($urandom_range(100, 9000), 4 * $urandom_range(0, 1),
                                                        12 * $urandom_range(0, 1), 'h18, 1'b0));
    end
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  task automatic directed_cases();
    // MSS cut with and without timestamps on one port
    queue_datagram(0, tcp_datagram(65495 - 52, 0, 12, 'h18, 1'b0));
    queue_datagram(0, tcp_datagram(65495 - 40, 0, 0, 'h18, 1'b0));
    // Last segment of one byte, padded
    queue_datagram(1, tcp_datagram(2 * 1460 + 1, 0, 0, 'h99, 1'b0));
    // Zero payload
    queue_datagram(1, tcp_datagram(0, 0, 0, 'h11, 1'b0));
    // Non-TCP around the MTU
    queue_datagram(2, udp_datagram(1500));
    queue_datagram(2, udp_datagram(1501));
    queue_datagram(2, raw_datagram('h86DD, 1500));
    queue_datagram(2, raw_datagram('h86DD, 1501));
    queue_datagram(2, raw_datagram('h0806, 28));
    // Fragments are not segmented
    queue_datagram(3, tcp_datagram(1200, 0, 0, 'h10, 1'b1));
    queue_datagram(3, tcp_datagram(3000, 0, 0, 'h10, 1'b1));
    // IP options
    queue_datagram(3, tcp_datagram(5000, 8, 12, 'h10, 1'b0));
  endtask

  task automatic random_cases(int count);
    for (int index = 0; index < count; index++) begin
      int port;
      int kind;
      port = $urandom_range(0, 3);
      kind = $urandom_range(0, 9);
      if (kind < 6) begin
        queue_datagram(port, tcp_datagram($urandom_range(0, 6000), 4 * $urandom_range(0, 2),
                                          4 * $urandom_range(0, 10), $urandom_range(0, 255), 1'b0));
      end else if (kind < 8) begin
        queue_datagram(port, udp_datagram($urandom_range(28, 1600)));
      end else begin
        queue_datagram(port, raw_datagram('h88B5, $urandom_range(1, 1600)));
      end
    end
  endtask

  // Payload lengths of every value modulo 32 at full input rate
  task automatic modulo_cases();
    for (int length = 1460 * 2; length < 1460 * 2 + 64; length++) begin
      queue_datagram(length % 4, tcp_datagram(length, 0, 0, 'h10, 1'b0));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Transmit resets near a run of payload beats with no header beat
  // ---------------------------------------------------------------------------

  // Waits for the port's frames, then checks that the frames begun after the
  // reset all reached the lanes and were counted.
  task automatic check_after_reset(int port, int round, int frames, int counted_before);
    int waited;
    waited = 0;
    while ((pending[port].size() != 0 || expected[port].size() != 0) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20) @(posedge core_clk);
    if (pending[port].size() != 0 || expected[port].size() != 0) begin
      $display("ERROR port %0d round %0d: %0d of %0d frames begun after the transmit reset never reached the lanes",
               port, round, expected[port].size(), frames);
      errors++;
      expected[port].delete();
    end
    if (tx_frames_seen[port] - counted_before != frames) begin
      $display("ERROR port %0d round %0d: stat_tx_frame counted %0d of %0d frames begun after the transmit reset",
               port, round, tx_frames_seen[port] - counted_before, frames);
      errors++;
    end
  endtask

  // Partition case, driven on txs. Rounds take each port in turn, with the
  // reset during the run or after its last beat, and with a first frame after
  // it that has payload beats or none.
  task automatic headerless_cases(int rounds);
    int port;
    int beats;
    int taken;
    int counted_before;
    bit during;
    bit header_only;

    direct = '1;
    for (int round = 0; round < rounds; round++) begin
      port        = round % 4;
      during      = (round / 4) % 2 == 0;
      header_only = (round / 8) % 2 == 1;
      beats       = $urandom_range(2, 24);
      taken       = direct_beats[port] + $urandom_range(1, beats - 1);
      @(posedge core_clk);
      #1;
      if (during) begin
        fork
          headerless_run(port, beats);
          begin
            while (direct_beats[port] < taken) begin
              @(posedge core_clk);
              #1;
            end
            #($urandom_range(0, 998));
            tx_reset(port, $urandom_range(5120, 10000));
          end
        join
      end else begin
        headerless_run(port, beats);
        repeat ($urandom_range(0, 6)) @(posedge core_clk);
        #($urandom_range(1, 998));
        tx_reset(port, $urandom_range(5120, 10000));
      end

      // Two frames, the first at least 40 cycles after the release
      repeat (40) @(posedge core_clk);
      #1;
      counted_before = tx_frames_seen[port];
      direct_frame(port, header_only ? $urandom_range(20, 96) : $urandom_range(40, 1500), header_only);
      repeat ($urandom_range(0, 20)) @(posedge core_clk);
      #1;
      if ($urandom_range(0, 1) == 1) begin
        direct_frame(port, $urandom_range(20, 96), 1'b1);
      end else begin
        direct_frame(port, $urandom_range(40, 1500), 1'b0);
      end
      check_after_reset(port, round, 2, counted_before);
    end
    direct = '0;
  endtask

  // Top case through s_axis. A non-IPv4 datagram over the MTU leaves its
  // payload beats with no header beat, the port's reset falls while they are
  // taken or after the datagram's drop, and a 4 KB TCP datagram follows.
  task automatic headerless_axis_cases(int rounds);
    int port;
    int waited;
    int taken;
    int drops_before;
    int counted_before;
    int frames;
    bit during;

    for (int round = 0; round < rounds; round++) begin
      port   = round % 4;
      during = (round / 4) % 2 == 0;
      taken  = payload_beats[port] + $urandom_range(1, 60);
      drops_before = drops_seen[port];
      queue_datagram(port, raw_datagram('h88B5, $urandom_range(3000, 9000)));
      waited = 0;
      if (during) begin
        while (payload_beats[port] < taken && waited < 20_000) begin
          @(posedge core_clk);
          waited++;
        end
      end else begin
        while (drops_seen[port] == drops_before && waited < 20_000) begin
          @(posedge core_clk);
          waited++;
        end

        // The bus of the port idle for 16 cycles
        for (int quiet = 0; quiet < 16 && waited < 20_000; quiet++) begin
          @(posedge core_clk);
          waited++;
          if (txs_valid[port]) begin
            quiet = -1;
          end
        end
      end
      if (waited >= 20_000) begin
        $display("ERROR port %0d round %0d: payload beats of the datagram over the MTU not seen", port, round);
        errors++;
      end
      #($urandom_range(1, 998));
      tx_reset(port, $urandom_range(5120, 10000));

      repeat (40) @(posedge core_clk);
      counted_before = tx_frames_seen[port];
      frames = expected[port].size();
      queue_datagram(port, tcp_datagram(4096 - 44, 0, 0, 'h18, 1'b0));
      frames = expected[port].size() - frames;
      check_after_reset(port, round, frames, counted_before);
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  function automatic bit all_done();
    for (int port = 0; port < 4; port++) begin
      if (pending[port].size() != 0 || expected[port].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string test;
    int    timeout;
    real   rate;
    real   rate_min;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    dump_frames = $test$plusargs("dump");
    if (!$value$plusargs("test=%s", test)) test = "directed";
    void'($urandom(seed));

    for (int port = 0; port < 4; port++) begin
      cfg_mtu[port]    = 12'd1500;
      cfg_mss[port]    = 12'd1460;
      cfg_mac_da[port] = 48'h02_00_00_00_10_00 + 48'(port);
      cfg_mac_sa[port] = 48'h02_00_00_00_20_00 + 48'(port);
    end
    cfg_mss[3] = 12'd536;
    idle_percent = 20;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tdest  = '0;

    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    tx_rst_n   = '1;
    repeat (20) @(posedge core_clk);

    if (test == "directed") begin
      directed_cases();
    end else if (test == "random") begin
      random_cases(200);
    end else if (test == "modulo") begin
      idle_percent = 0;
      modulo_cases();
    end else if (test == "rate") begin
      cfg_mss[3]   = 12'd1460;
      idle_percent = 0;
      round_robin  = 1'b1;
      for (int count = 0; count < 3; count++) begin
        for (int port = 0; port < 4; port++) begin
          queue_datagram(port, tcp_datagram(65495 - 52, 0, 12, 'h10, 1'b0));
        end
      end
    end else if (test == "rate_mss") begin
      idle_percent = 0;
      round_robin  = 1'b1;
      for (int count = 0; count < 3; count++) begin
        for (int port = 0; port < 4; port++) begin
          queue_datagram(port, tcp_datagram(65495 - 52, 0, 12, 'h10, 1'b0));
        end
      end
    end else if (test == "txreset" || test == "corereset" || test == "minreset" || test == "txedges") begin
      idle_percent = 0;
      tcp_traffic(48);
    end else if (test == "headerless" || test == "headerless_axis") begin
      idle_percent = 0;
    end else begin
      $display("ERROR unknown test %s", test);
      errors++;
    end

    fork
      drive();
    join_none

    // Resets in mid-traffic
    if (test == "txreset") begin
      for (int pulse = 0; pulse < 12; pulse++) begin
        random_delay(300, 900);
        tx_reset($urandom_range(0, 3), $urandom_range(6, 300) * 1000 + $urandom_range(0, 999));
      end
      tcp_traffic(8);
    end else if (test == "corereset") begin
      for (int pulse = 0; pulse < 3; pulse++) begin
        random_delay(1500, 3000);
        core_reset($urandom_range(41, 200) * 1000 + $urandom_range(0, 999), 0);
        tcp_traffic(16);
      end
    end else if (test == "txedges") begin
      // Offsets step by 389 ps modulo 998, so the pulses cover the core cycle
      check_edges = 1'b1;
      for (int pulse = 0; pulse < 48; pulse++) begin
        int waited;
        random_delay(100, 300);
        waited = 0;
        do begin
          @(posedge core_clk);
          #1;
          waited++;
        end while (!txs_ready[pulse % 4] && waited < 2000);
        #((pulse * 389 + $urandom_range(0, 388)) % 998);
        tx_reset(pulse % 4, $urandom_range(5120, 10000));
        tcp_traffic(1);
      end
      tcp_traffic(8);
    end else if (test == "headerless") begin
      headerless_cases(32);
    end else if (test == "headerless_axis") begin
      headerless_axis_cases(16);
    end else if (test == "minreset") begin
      for (int pulse = 0; pulse < 8; pulse++) begin
        random_delay(300, 900);
        tx_reset(pulse % 4, 5120);
      end
      random_delay(500, 1500);
      core_reset(40_000, 0);
      tcp_traffic(16);
      random_delay(1500, 3000);
      core_reset(40_000, 5120);
      tcp_traffic(16);
    end

    timeout = 0;
    while (!all_done() && timeout < 400_000) begin
      @(posedge core_clk);
      timeout++;
    end
    repeat (200) @(posedge core_clk);

    if (!all_done()) begin
      for (int port = 0; port < 4; port++) begin
        $display("ERROR port %0d: %0d datagrams unsent, %0d frames missing", port, pending[port].size(),
                 expected[port].size());
      end
      errors++;
    end
    for (int port = 0; port < 4; port++) begin
      if (drops_seen[port] != expected_drops[port]) begin
        $display("ERROR port %0d: %0d MTU drops counted, %0d expected", port, drops_seen[port], expected_drops[port]);
        errors++;
      end
      if (tx_frames_seen[port] < frames_checked[port] || tx_frames_seen[port] > frames_checked[port] + lost_frames[port]) begin
        $display("ERROR port %0d: stat_tx_frame %0d, frames seen %0d", port, tx_frames_seen[port], frames_checked[port]);
        errors++;
      end
      $display("port %0d: %0d frames, %0d bytes, %0d drops, %0d frames lost to resets", port, frames_checked[port],
               frame_bytes[port], drops_seen[port], lost_frames[port]);
    end
    // Frame bytes over the span from the first to the last frame of a port
    if (test == "rate" || test == "rate_mss") begin
      rate_min = 1000.0;
      for (int port = 0; port < 4; port++) begin
        rate = 8.0 * real'(frame_bytes[port]) * 1000.0 / real'(last_frame_time[port] - first_frame_time[port]);
        $display("port %0d: %0.2f Gb/s of frame bytes", port, rate);
        if (rate < rate_min) rate_min = rate;
      end
      $display("tx rate minimum %0.2f Gb/s", rate_min);
      // 1514-byte frames take 96 columns, which caps frame bytes at 98.6 Gb/s
      if (test == "rate" && rate_min < 97.5) begin
        $display("ERROR transmit rate below line rate");
        errors++;
      end
    end
    if (datagrams_seen != datagrams_sent) begin
      $display("ERROR stat_s_datagram %0d, datagrams sent %0d", datagrams_seen, datagrams_sent);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
