// ---------------------------------------------------------------------------
// rx_path_tb.sv
// Unit testbench of the receive path
// ---------------------------------------------------------------------------

module rx_path_tb;

  parameter int LANE_FIFO_DEPTH = 8;

  localparam int CORE_HALF_PS = 500;
  localparam int LANE_HALF_PS = 640;
  localparam int LANE_PERIOD  = 2 * LANE_HALF_PS;

  localparam logic [35:0] IDLE_WORD = {4'b1111, 32'h0707_0707};

  // ===========================================================================
  // Clocks, resets and the device
  // ===========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [3:0]   rx_fclk = 4'b0000;
  logic [35:0]  rx_data [4];

  logic         rxs_valid;
  logic [127:0] rxs_data;
  logic [15:0]  rxs_keep;
  logic         rxs_first;
  logic         rxs_last;
  logic         rxs_err;
  logic         rxs_csum_ok;
  logic         rxs_ipv4;
  logic         rxs_tcp;
  logic         rxs_mergeable;
  logic [15:0]  rxs_ethertype;
  logic [31:0]  rxs_saddr;
  logic [31:0]  rxs_daddr;
  logic [15:0]  rxs_sport;
  logic [15:0]  rxs_dport;
  logic [31:0]  rxs_seq;
  logic [31:0]  rxs_ack;
  logic [15:0]  rxs_window;
  logic [7:0]   rxs_tcp_flags;
  logic [6:0]   rxs_pay_offset;
  logic [11:0]  rxs_pay_len;
  logic [15:0]  rxs_pay_sum;
  logic [11:0]  rxs_net_len;
  logic [11:0]  rxs_len;
  logic         stat_rx_frame;
  logic         stat_rx_error;
  logic         stat_rx_csum_error;
  logic         stat_rx_aligned;

  int    seed = 1;
  bit    fault = 1'b0;
  string test;

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  // Each lane clock runs at the lane rate with its own phase.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      int lane_seed;
      int phase;
      if (!$value$plusargs("seed=%d", lane_seed)) begin
        lane_seed = 1;
      end
      phase = (lane_seed * 7919 + lane * 104729 + 331) % LANE_PERIOD;
      #(phase);
      forever begin
        #(LANE_HALF_PS) rx_fclk[lane] = ~rx_fclk[lane];
      end
    end
  end

  rx_path #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_fclk_0          (rx_fclk[0]),
    .rx_fclk_1          (rx_fclk[1]),
    .rx_fclk_2          (rx_fclk[2]),
    .rx_fclk_3          (rx_fclk[3]),
    .rx_data_0          (rx_data[0]),
    .rx_data_1          (rx_data[1]),
    .rx_data_2          (rx_data[2]),
    .rx_data_3          (rx_data[3]),
    .rx_rst_n           (rx_rst_n),
    .rxs_valid          (rxs_valid),
    .rxs_data           (rxs_data),
    .rxs_keep           (rxs_keep),
    .rxs_first          (rxs_first),
    .rxs_last           (rxs_last),
    .rxs_err            (rxs_err),
    .rxs_csum_ok        (rxs_csum_ok),
    .rxs_ipv4           (rxs_ipv4),
    .rxs_tcp            (rxs_tcp),
    .rxs_mergeable      (rxs_mergeable),
    .rxs_ethertype      (rxs_ethertype),
    .rxs_saddr          (rxs_saddr),
    .rxs_daddr          (rxs_daddr),
    .rxs_sport          (rxs_sport),
    .rxs_dport          (rxs_dport),
    .rxs_seq            (rxs_seq),
    .rxs_ack            (rxs_ack),
    .rxs_window         (rxs_window),
    .rxs_tcp_flags      (rxs_tcp_flags),
    .rxs_pay_offset     (rxs_pay_offset),
    .rxs_pay_len        (rxs_pay_len),
    .rxs_pay_sum        (rxs_pay_sum),
    .rxs_net_len        (rxs_net_len),
    .rxs_len            (rxs_len),
    .stat_rx_frame      (stat_rx_frame),
    .stat_rx_error      (stat_rx_error),
    .stat_rx_csum_error (stat_rx_csum_error),
    .stat_rx_aligned    (stat_rx_aligned)
  );

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    $display("MISMATCH at %0t ps: %s", $time, text);
  endfunction

  // ===========================================================================
  // Lane stream
  // ===========================================================================

  // The stream is a list of columns. Lane L sends column n at its edge
  // n + skew[L] after a restart, so skew[L] delays that lane by whole words.
  logic [127:0] stream_data [$];
  logic [15:0]  stream_ctrl [$];
  byte unsigned line_byte [$];
  bit           line_ctrl [$];

  int skew [4];
  int lane_count [4];
  bit lane_restart [4];

  // A slip moves one lane by a word at an idle column: +1 sends that column
  // twice, -1 leaves it out.
  int slip_column [4][$];
  int slip_step [4][$];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_drive
    initial begin
      rx_data[lane] = IDLE_WORD;
      lane_count[lane] = 0;
      lane_restart[lane] = 1'b0;
    end

    always @(negedge rx_fclk[lane]) begin
      int column;
      if (lane_restart[lane]) begin
        lane_count[lane] = 0;
        lane_restart[lane] = 1'b0;
      end else begin
        lane_count[lane] = lane_count[lane] + 1;
      end
      column = lane_count[lane] - skew[lane];
      if (slip_column[lane].size() != 0 && column == slip_column[lane][0]) begin
        if (slip_step[lane][0] < 0) begin
          skew[lane]--;
          column++;
        end else begin
          skew[lane]++;
        end
        void'(slip_column[lane].pop_front());
        void'(slip_step[lane].pop_front());
      end
      if (column >= 0 && column < stream_data.size()) begin
        rx_data[lane] <= {stream_ctrl[column][4*lane +: 4], stream_data[column][32*lane +: 32]};
      end else begin
        rx_data[lane] <= IDLE_WORD;
      end
    end

    // Overflow of a lane FIFO loses a word, so it is a failure.
    always @(posedge rx_fclk[lane]) begin
      if (dut.g_lane[lane].full) begin
        fail($sformatf("lane %0d FIFO full", lane));
      end
    end
  end

  function automatic void push_byte(input byte unsigned value, input bit ctrl);
    line_byte.push_back(value);
    line_ctrl.push_back(ctrl);
  endfunction

  function automatic void pad_column();
    while (line_byte.size() % 16 != 0) begin
      push_byte(8'h07, 1'b1);
    end
  endfunction

  function automatic void idle_columns(input int count);
    pad_column();
    repeat (16 * count) begin
      push_byte(8'h07, 1'b1);
    end
  endfunction

  // Turns the byte line into columns, appending to the stream.
  function automatic void flush_line();
    pad_column();
    for (int c = 0; c < line_byte.size() / 16; c++) begin
      logic [127:0] data;
      logic [15:0]  ctrl;
      for (int b = 0; b < 16; b++) begin
        data[8*b +: 8] = line_byte[16*c + b];
        ctrl[b]        = line_ctrl[16*c + b];
      end
      stream_data.push_back(data);
      stream_ctrl.push_back(ctrl);
    end
    line_byte.delete();
    line_ctrl.delete();
  endfunction

  // ===========================================================================
  // Frame builder
  // ===========================================================================

  typedef struct {
    int length;
    int kind;
    int ihl;
    int data_offset;
    bit timestamps;
    int payload;
    bit bad_ip;
    bit bad_tcp;
    bit fragment;
    bit congestion;
    int flags;
    int error_at;
  } frame_spec_t;

  localparam int KIND_TCP   = 0;
  localparam int KIND_OTHER = 1;
  localparam int KIND_VLAN  = 2;
  localparam int KIND_UDP   = 3;

  byte unsigned frame [$];

  function automatic int fold(input longint sum);
    while (sum >> 16 != 0) begin
      sum = (sum & 64'hFFFF) + (sum >> 16);
    end
    return int'(sum);
  endfunction

  function automatic longint raw_sum(input int from, input int to);
    longint sum;
    sum = 0;
    for (int i = from; i < to; i += 2) begin
      int word;
      word = int'(frame[i]) << 8;
      if (i + 1 < to) begin
        word = word | int'(frame[i + 1]);
      end
      sum += word;
    end
    return sum;
  endfunction

  function automatic frame_spec_t tcp_spec(input int length);
    frame_spec_t spec;
    spec.length      = length;
    spec.kind        = KIND_TCP;
    spec.ihl         = 5;
    spec.data_offset = 5;
    spec.timestamps  = 1'b0;
    spec.payload     = -1;
    spec.bad_ip      = 1'b0;
    spec.bad_tcp     = 1'b0;
    spec.fragment    = 1'b0;
    spec.congestion  = 1'b0;
    spec.flags       = 8'h10;
    spec.error_at    = -1;
    return spec;
  endfunction

  function automatic void build_frame(input frame_spec_t spec);
    int ip_bytes;
    int tcp_bytes;
    int payload;
    int total;
    int length;
    int tcp_start;
    int sum;

    frame.delete();
    for (int i = 0; i < 12; i++) begin
      frame.push_back(8'($urandom));
    end

    if (spec.kind == KIND_OTHER || spec.kind == KIND_VLAN) begin
      frame.push_back(spec.kind == KIND_VLAN ? 8'h81 : 8'h86);
      frame.push_back(spec.kind == KIND_VLAN ? 8'h00 : 8'hDD);
      while (frame.size() < spec.length) begin
        frame.push_back(8'($urandom));
      end
      if (spec.kind == KIND_VLAN) begin
        frame[16] = 8'h08;
        frame[17] = 8'h00;
        frame[18] = 8'h45;
      end
      return;
    end

    ip_bytes  = 4 * spec.ihl;
    tcp_bytes = spec.kind == KIND_UDP ? 8 : 4 * spec.data_offset;
    payload   = spec.payload >= 0 ? spec.payload : spec.length - 14 - ip_bytes - tcp_bytes;
    total     = ip_bytes + tcp_bytes + payload;
    length    = spec.length > 14 + total ? spec.length : 14 + total;

    frame.push_back(8'h08);
    frame.push_back(8'h00);
    frame.push_back(8'(8'h40 | spec.ihl));
    frame.push_back(spec.congestion ? 8'h03 : 8'h02);
    frame.push_back(8'(total >> 8));
    frame.push_back(8'(total));
    frame.push_back(8'($urandom));
    frame.push_back(8'($urandom));
    frame.push_back(spec.fragment ? 8'h20 : 8'h40);
    frame.push_back(8'h00);
    frame.push_back(8'd64);
    frame.push_back(spec.kind == KIND_UDP ? 8'd17 : 8'd6);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    repeat (8) begin
      frame.push_back(8'($urandom));
    end
    for (int i = 20; i < ip_bytes; i++) begin
      frame.push_back(8'h01);
    end

    tcp_start = frame.size();
    repeat (12) begin
      frame.push_back(8'($urandom));
    end
    if (spec.kind == KIND_UDP) begin
      frame[tcp_start + 4] = 8'((tcp_bytes + payload) >> 8);
      frame[tcp_start + 5] = 8'(tcp_bytes + payload);
      frame.pop_back();
      frame.pop_back();
      frame.pop_back();
      frame.pop_back();
      frame[tcp_start + 6] = 8'h00;
      frame[tcp_start + 7] = 8'h00;
    end else begin
      frame.push_back(8'(spec.data_offset << 4));
      frame.push_back(8'(spec.flags));
      frame.push_back(8'($urandom));
      frame.push_back(8'($urandom));
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      for (int i = 20; i < tcp_bytes; i++) begin
        frame.push_back(8'($urandom));
      end
      if (spec.data_offset >= 8) begin
        if (spec.timestamps) begin
          frame[tcp_start + 20] = 8'h01;
          frame[tcp_start + 21] = 8'h01;
          frame[tcp_start + 22] = 8'h08;
          frame[tcp_start + 23] = 8'h0A;
        end else begin
          frame[tcp_start + 20] = 8'h02;
          frame[tcp_start + 21] = 8'h04;
          frame[tcp_start + 22] = 8'h05;
          frame[tcp_start + 23] = 8'hB4;
        end
      end
    end
    repeat (payload) begin
      frame.push_back(8'($urandom));
    end
    while (frame.size() < length) begin
      frame.push_back(8'h00);
    end

    // IP checksum
    sum = fold(raw_sum(14, 14 + ip_bytes));
    sum = ~sum & 16'hFFFF;
    if (spec.bad_ip) begin
      sum = sum ^ 16'h0100;
    end
    frame[24] = 8'(sum >> 8);
    frame[25] = 8'(sum);

    // TCP checksum over pseudo-header, header and payload
    if (spec.kind == KIND_TCP) begin
      longint pseudo;
      pseudo = raw_sum(26, 34) + 6 + (tcp_bytes + payload);
      sum = fold(pseudo + raw_sum(tcp_start, 14 + total));
      sum = ~sum & 16'hFFFF;
      if (spec.bad_tcp) begin
        sum = sum ^ 16'h0001;
      end
      frame[tcp_start + 16] = 8'(sum >> 8);
      frame[tcp_start + 17] = 8'(sum);
    end
  endfunction

  // ===========================================================================
  // Expected frames
  // ===========================================================================

  byte unsigned expect_byte [$];
  int           expect_offset [$];
  int           expect_length [$];
  int           expect_error_at [$];
  int           expect_column [$];
  bit           expect_skippable [$];
  bit           expect_seen [$];
  int           expect_pointer = 0;

  // Appends the frame in `frame` to the line, with an error byte if asked.
  // With error_end set, the frame ends with an error code in place of the
  // terminate and is expected with rxs_err after its last byte.
  function automatic void send_frame(input int error_at, input int extra_idle, input bit error_end = 1'b0);
    int last_offset;

    pad_column();
    expect_column.push_back((stream_data.size() * 16 + line_byte.size()) / 16);
    expect_offset.push_back(expect_byte.size());
    expect_length.push_back(frame.size());
    expect_error_at.push_back(error_end ? frame.size() : error_at);
    expect_skippable.push_back(1'b0);
    expect_seen.push_back(1'b0);
    foreach (frame[i]) begin
      expect_byte.push_back(frame[i]);
    end

    push_byte(8'hFB, 1'b1);
    repeat (6) begin
      push_byte(8'h55, 1'b0);
    end
    push_byte(8'hD5, 1'b0);
    foreach (frame[i]) begin
      if (i == error_at) begin
        push_byte(8'hFE, 1'b1);
      end else if (fault && expect_length.size() == 20 && i == 40) begin
        push_byte(frame[i] ^ 8'h01, 1'b0);
      end else begin
        push_byte(frame[i], 1'b0);
      end
    end

    // Terminate, then at least nine bytes of gap before the next start.
    last_offset = line_byte.size() % 16;
    push_byte(error_end ? 8'hFE : 8'hFD, 1'b1);
    pad_column();
    if (16 - last_offset < 9) begin
      idle_columns(1);
    end
    if (extra_idle > 0) begin
      idle_columns(extra_idle);
    end
  endfunction

  function automatic void send_spec(input frame_spec_t spec, input int extra_idle);
    build_frame(spec);
    send_frame(spec.error_at, extra_idle);
  endfunction

  // ===========================================================================
  // Reference model of the descriptor
  // ===========================================================================

  typedef struct {
    bit          ipv4;
    bit          tcp;
    bit          csum_ok;
    bit          mergeable;
    logic [15:0] ethertype;
    logic [31:0] saddr;
    logic [31:0] daddr;
    logic [15:0] sport;
    logic [15:0] dport;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic [7:0]  flags;
    int          pay_offset;
    int          pay_len;
    int          pay_sum;
    int          net_len;
    int          len;
  } descriptor_t;

  function automatic logic [31:0] field(input int at, input int bytes);
    logic [31:0] value;
    value = 0;
    for (int i = 0; i < bytes; i++) begin
      value = (value << 8) | 32'(frame[at + i]);
    end
    return value;
  endfunction

  function automatic descriptor_t model(input int index);
    descriptor_t d;
    int length;
    int ihl;
    int total;
    int tcp_start;
    int data_offset;
    int options;
    bit ip_ok;
    bit tcp_ok;

    frame.delete();
    for (int i = 0; i < expect_length[index]; i++) begin
      frame.push_back(expect_byte[expect_offset[index] + i]);
    end
    length = frame.size();

    d = '{default: 0};
    d.len       = length - 8;
    d.ethertype = field(12, 2);
    ihl         = frame[14] & 15;
    total       = field(16, 2);
    d.ipv4      = d.ethertype == 16'h0800 && frame[14] >> 4 == 4 && ihl >= 5
                  && total >= 4 * ihl && 14 + total <= length;
    d.tcp       = d.ipv4 && frame[23] == 6 && (field(20, 2) & 16'h3FFF) == 0;
    d.net_len   = d.ipv4 ? total : length - 14;
    if (d.ipv4) begin
      d.saddr = field(26, 4);
      d.daddr = field(30, 4);
    end
    ip_ok  = d.ipv4 && fold(raw_sum(14, 14 + 4 * ihl)) == 16'hFFFF;
    tcp_ok = 1'b0;
    if (d.tcp) begin
      tcp_start     = 14 + 4 * ihl;
      data_offset   = frame[tcp_start + 12] >> 4;
      d.sport       = field(tcp_start, 2);
      d.dport       = field(tcp_start + 2, 2);
      d.seq         = field(tcp_start + 4, 4);
      d.ack         = field(tcp_start + 8, 4);
      d.flags       = frame[tcp_start + 13];
      d.window      = field(tcp_start + 14, 2);
      d.pay_offset  = tcp_start + 4 * data_offset - 8;
      d.pay_len     = total - 4 * ihl - 4 * data_offset;
      if (d.pay_len < 0) begin
        d.pay_len = 0;
      end
      d.pay_sum     = fold(raw_sum(tcp_start + 4 * data_offset, 14 + total));
      tcp_ok        = fold(raw_sum(26, 34) + 6 + (total - 4 * ihl)
                           + raw_sum(tcp_start, 14 + total)) == 16'hFFFF;
      options       = data_offset == 8 ? int'(field(tcp_start + 20, 4)) : 0;
    end
    d.csum_ok   = !d.ipv4 || (ip_ok && (!d.tcp || tcp_ok));
    d.mergeable = d.tcp && d.csum_ok && ihl == 5 && (frame[15] & 3) != 3
                  && (d.flags == 8'h10 || d.flags == 8'h18) && d.pay_len > 0
                  && (data_offset == 5 || (data_offset == 8 && options == 32'h0101_080A));
    return d;
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  byte unsigned got [$];
  bit           frame_open = 1'b0;
  longint       cut_until = 0;
  int           good_frames = 0;
  int           error_frames = 0;
  int           cut_frames = 0;
  int           skipped_frames = 0;
  int           csum_errors = 0;
  int           mergeable_frames = 0;
  int           frame_ends = 0;
  bit           loose_errors = 1'b0;

  function automatic bit same_bytes(input int index);
    if (got.size() != expect_length[index] - 8) begin
      return 1'b0;
    end
    foreach (got[i]) begin
      if (got[i] != expect_byte[expect_offset[index] + 8 + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // An errored frame carries a prefix of the frame, up to its error byte.
  // An error in the start column leaves no stored byte.
  function automatic bit prefix_bytes(input int index);
    int limit;
    limit = expect_length[index] - 8;
    if (expect_error_at[index] >= 8) begin
      limit = expect_error_at[index] - 8;
    end else if (expect_error_at[index] >= 0) begin
      limit = 0;
    end
    if (limit > 4088) begin
      limit = 4088;
    end
    if (got.size() != limit) begin
      return 1'b0;
    end
    foreach (got[i]) begin
      if (got[i] != expect_byte[expect_offset[index] + 8 + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit expects_error(input int index);
    return expect_error_at[index] >= 0 || expect_length[index] > 4096;
  endfunction

  function automatic void check_descriptor(input int index);
    descriptor_t d;
    d = model(index);
    if (rxs_len != 12'(d.len))               fail($sformatf("frame %0d rxs_len %0d, expected %0d", index, rxs_len, d.len));
    if (rxs_ethertype != d.ethertype)        fail($sformatf("frame %0d rxs_ethertype %h", index, rxs_ethertype));
    if (rxs_ipv4 != d.ipv4)                  fail($sformatf("frame %0d rxs_ipv4 %0d", index, rxs_ipv4));
    if (rxs_tcp != d.tcp)                    fail($sformatf("frame %0d rxs_tcp %0d", index, rxs_tcp));
    if (rxs_csum_ok != d.csum_ok)            fail($sformatf("frame %0d rxs_csum_ok %0d", index, rxs_csum_ok));
    if (rxs_mergeable != d.mergeable)        fail($sformatf("frame %0d rxs_mergeable %0d", index, rxs_mergeable));
    if (rxs_net_len != 12'(d.net_len))       fail($sformatf("frame %0d rxs_net_len %0d, expected %0d", index, rxs_net_len, d.net_len));
    if (d.ipv4) begin
      if (rxs_saddr != d.saddr)              fail($sformatf("frame %0d rxs_saddr %h", index, rxs_saddr));
      if (rxs_daddr != d.daddr)              fail($sformatf("frame %0d rxs_daddr %h", index, rxs_daddr));
    end
    if (d.tcp) begin
      if (rxs_sport != d.sport)              fail($sformatf("frame %0d rxs_sport %h", index, rxs_sport));
      if (rxs_dport != d.dport)              fail($sformatf("frame %0d rxs_dport %h", index, rxs_dport));
      if (rxs_seq != d.seq)                  fail($sformatf("frame %0d rxs_seq %h", index, rxs_seq));
      if (rxs_ack != d.ack)                  fail($sformatf("frame %0d rxs_ack %h", index, rxs_ack));
      if (rxs_window != d.window)            fail($sformatf("frame %0d rxs_window %h", index, rxs_window));
      if (rxs_tcp_flags != d.flags)          fail($sformatf("frame %0d rxs_tcp_flags %h", index, rxs_tcp_flags));
      if (rxs_pay_offset != 7'(d.pay_offset)) fail($sformatf("frame %0d rxs_pay_offset %0d, expected %0d", index, rxs_pay_offset, d.pay_offset));
      if (rxs_pay_len != 12'(d.pay_len))     fail($sformatf("frame %0d rxs_pay_len %0d, expected %0d", index, rxs_pay_len, d.pay_len));
      if (rxs_pay_sum != 16'(d.pay_sum))     fail($sformatf("frame %0d rxs_pay_sum %h, expected %h", index, rxs_pay_sum, d.pay_sum));
    end else begin
      if (rxs_pay_len != 12'd0)              fail($sformatf("frame %0d rxs_pay_len %0d on a frame that is not TCP", index, rxs_pay_len));
    end
    if (!d.csum_ok) begin
      csum_errors++;
    end
    if (d.mergeable) begin
      mergeable_frames++;
    end
  endfunction

  function automatic void frame_done();
    frame_ends++;

    // With loose_errors set, an errored frame that matches no expected prefix
    // stands for a frame lost while the lanes find their step, which is
    // allowed only where the next expected frame may be skipped.
    if (rxs_err && loose_errors) begin
      int probe;
      probe = expect_pointer;
      while (probe < expect_length.size() && expect_skippable[probe]
             && !(expects_error(probe) && prefix_bytes(probe))) begin
        probe++;
      end
      if (probe < expect_length.size() && expects_error(probe) && prefix_bytes(probe)) begin
        skipped_frames += probe - expect_pointer;
        expect_pointer = probe + 1;
        expect_seen[probe] = 1'b1;
        error_frames++;
      end else if (expect_pointer < expect_length.size() && expect_skippable[expect_pointer]) begin
        cut_frames++;
      end else if (expect_pointer >= expect_length.size()) begin
        fail($sformatf("errored frame of %0d bytes after the last expected frame", got.size()));
      end else begin
        // Frames lost ahead of an errored frame are each reported, and the
        // pointer moves on when one of the next frames has the same prefix.
        probe = expect_pointer;
        while (probe < expect_length.size() && probe < expect_pointer + 12
               && !(expects_error(probe) && prefix_bytes(probe))) begin
          probe++;
        end
        if (probe >= expect_length.size() || probe >= expect_pointer + 12) begin
          fail($sformatf("errored frame of %0d bytes where frame %0d must be delivered", got.size(), expect_pointer));
          return;
        end
        for (int i = expect_pointer; i < probe; i++) begin
          if (expect_skippable[i]) begin
            skipped_frames++;
          end else begin
            fail($sformatf("frame %0d never delivered", i));
          end
        end
        expect_pointer = probe + 1;
        expect_seen[probe] = 1'b1;
        error_frames++;
      end
      return;
    end

    // A good frame must equal one of the next frames, and every frame that it
    // passes must be one that may be lost. A frame that equals none is
    // reported and the pointer stays, so one misdelivery is reported once.
    if (loose_errors) begin
      int probe;
      probe = expect_pointer;
      while (probe < expect_length.size() && probe < expect_pointer + 12 && !same_bytes(probe)) begin
        probe++;
      end
      if (probe >= expect_length.size() || probe >= expect_pointer + 12) begin
        fail($sformatf("good frame of %0d bytes equals none of frames %0d to %0d", got.size(), expect_pointer,
                       probe - 1));
        return;
      end
      for (int i = expect_pointer; i < probe; i++) begin
        if (expect_skippable[i]) begin
          skipped_frames++;
        end else begin
          fail($sformatf("frame %0d never delivered", i));
        end
      end
      expect_pointer = probe + 1;
      if (expects_error(probe)) begin
        fail($sformatf("frame %0d delivered without rxs_err", probe));
      end else begin
        check_descriptor(probe);
        expect_seen[probe] = 1'b1;
        good_frames++;
      end
      return;
    end

    if (rxs_err) begin
      while (expect_pointer < expect_length.size() && expect_skippable[expect_pointer]
             && !(expects_error(expect_pointer) && prefix_bytes(expect_pointer))) begin
        if ($time < cut_until) begin
          break;
        end
        expect_pointer++;
        skipped_frames++;
      end
      if (expect_pointer < expect_length.size() && expects_error(expect_pointer)
          && prefix_bytes(expect_pointer)) begin
        expect_seen[expect_pointer] = 1'b1;
        expect_pointer++;
        error_frames++;
      end else if ($time < cut_until) begin
        cut_frames++;
      end else begin
        fail($sformatf("errored frame of %0d bytes not expected (next expected frame %0d)", got.size(), expect_pointer));
      end
      return;
    end

    while (expect_pointer < expect_length.size() && expect_skippable[expect_pointer]
           && !same_bytes(expect_pointer)) begin
      expect_pointer++;
      skipped_frames++;
    end
    if (expect_pointer >= expect_length.size()) begin
      fail($sformatf("frame of %0d bytes after the last expected frame", got.size()));
    end else if (expects_error(expect_pointer)) begin
      fail($sformatf("frame %0d delivered without rxs_err", expect_pointer));
      expect_pointer++;
    end else if (!same_bytes(expect_pointer)) begin
      fail($sformatf("frame %0d data differs (%0d bytes, expected %0d)", expect_pointer, got.size(),
                     expect_length[expect_pointer] - 8));
      expect_pointer++;
    end else begin
      check_descriptor(expect_pointer);
      expect_seen[expect_pointer] = 1'b1;
      expect_pointer++;
      good_frames++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (stat_rx_frame !== (rxs_valid & rxs_last & ~rxs_err)) fail("stat_rx_frame differs from the frame end");
      if (stat_rx_error !== (rxs_valid & rxs_last & rxs_err))  fail("stat_rx_error differs from the frame end");
      if (stat_rx_csum_error !== (rxs_valid & rxs_last & ~rxs_err & ~rxs_csum_ok)) begin
        fail("stat_rx_csum_error differs from the frame end");
      end
      if (!rxs_valid && (rxs_first || rxs_last || rxs_err)) fail("rxs flags without rxs_valid");
      if (rxs_valid) begin
        if (rxs_first) begin
          if (frame_open) fail("rxs_first inside a frame");
          frame_open = 1'b1;
          got.delete();
        end else if (!frame_open) begin
          fail("rxs beat outside a frame");
        end
        if (rxs_keep == 16'h0 && !(rxs_last && rxs_err)) fail("rxs_keep empty on a beat that is not an errored end");
        if ((rxs_keep & (rxs_keep + 16'h1)) != 16'h0) fail("rxs_keep not contiguous from byte 0");
        if (!rxs_last && rxs_keep != 16'hFFFF) fail("partial rxs_keep before the last beat");
        for (int b = 0; b < 16; b++) begin
          if (rxs_keep[b]) begin
            got.push_back(rxs_data[8*b +: 8]);
          end
        end
        if (rxs_last) begin
          frame_open = 1'b0;
          frame_done();
        end
      end
    end
  end

  // ===========================================================================
  // Deskew output timing
  // ===========================================================================

  // The framer stays out of the receive reset and loads its state from the
  // column flags, so in the runs that set check_edges those flags and the
  // column data must change only in the time step of a rising core_clk edge.
  longint core_edge_time = -1;
  bit     check_edges = 1'b0;

  always @(posedge core_clk) begin
    core_edge_time = $time;
  end

  always @(dut.u_deskew.col_valid or dut.u_deskew.col_start or dut.u_deskew.col_cut or dut.u_deskew.col_data) begin
    if (check_edges && core_rst_n && $time != core_edge_time) begin
      fail($sformatf("deskew column output changed %0d ps after a core clock edge (col_valid %0d, rx_rst_n %0d)",
                     $time - core_edge_time, dut.u_deskew.col_valid, rx_rst_n));
    end
  end

  // ===========================================================================
  // Scenarios
  // ===========================================================================

  // The first frames after a release may be spent on finding alignment.
  function automatic void mark_skippable_after(input int column, input int frames);
    int marked;
    marked = 0;
    for (int i = expect_pointer; i < expect_column.size(); i++) begin
      if (expect_column[i] < column) begin
        expect_skippable[i] = 1'b1;
      end else if (marked < frames) begin
        expect_skippable[i] = 1'b1;
        marked++;
      end
    end
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic restart_stream(input int skew0, input int skew1, input int skew2, input int skew3);
    skew[0] = skew0;
    skew[1] = skew1;
    skew[2] = skew2;
    skew[3] = skew3;
    for (int lane = 0; lane < 4; lane++) begin
      lane_restart[lane] = 1'b1;
      slip_column[lane].delete();
      slip_step[lane].delete();
    end
    stream_data.delete();
    stream_ctrl.delete();
    expect_byte.delete();
    expect_offset.delete();
    expect_length.delete();
    expect_error_at.delete();
    expect_column.delete();
    expect_skippable.delete();
    expect_seen.delete();
    expect_pointer = 0;
  endtask

  task automatic wait_stream_end();
    while (lane_restart[0] || lane_restart[1] || lane_restart[2] || lane_restart[3]) begin
      core_cycles(1);
    end
    while (lane_count[0] < stream_data.size() + 8) begin
      core_cycles(16);
    end
    core_cycles(64);
    if (frame_open) fail("frame left open at the end of the stream");
    for (int i = expect_pointer; i < expect_length.size(); i++) begin
      if (!expect_skippable[i]) begin
        fail($sformatf("frame %0d of %0d bytes never delivered", i, expect_length[i]));
      end
    end
  endtask

  function automatic void back_to_back_minimum(input int count);
    frame_spec_t spec;
    for (int i = 0; i < count; i++) begin
      spec = tcp_spec(60);
      spec.flags = i % 2 == 0 ? 8'h10 : 8'h18;
      send_spec(spec, 0);
    end
  endfunction

  // Frames of 60, 64 and 68 bytes in turn start 5, 6 and 6 columns apart.
  function automatic void cycled_minimum(input int count);
    for (int i = 0; i < count; i++) begin
      send_spec(tcp_spec(60 + 4 * (i % 3)), 0);
    end
  endfunction

  function automatic void mixed_frames(input int count);
    frame_spec_t spec;
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 9))
        0: spec = tcp_spec(60);
        1: spec = tcp_spec($urandom_range(61, 128));
        2: spec = tcp_spec(1514);
        default: spec = tcp_spec($urandom_range(60, 1518));
      endcase
      send_spec(spec, $urandom_range(0, 2));
    end
  endfunction

  function automatic void special_frames();
    frame_spec_t spec;

    spec = tcp_spec(200);
    spec.bad_ip = 1'b1;
    send_spec(spec, 0);

    spec = tcp_spec(300);
    spec.bad_tcp = 1'b1;
    send_spec(spec, 0);

    spec = tcp_spec(400);
    spec.fragment = 1'b1;
    send_spec(spec, 0);

    spec = tcp_spec(500);
    spec.congestion = 1'b1;
    send_spec(spec, 0);

    spec = tcp_spec(600);
    spec.error_at = 77;
    send_spec(spec, 1);

    spec = tcp_spec(61);
    spec.error_at = 60;
    send_spec(spec, 0);

    spec = tcp_spec(90);
    spec.data_offset = 8;
    spec.timestamps = 1'b1;
    send_spec(spec, 0);

    spec = tcp_spec(90);
    spec.data_offset = 8;
    send_spec(spec, 0);

    spec = tcp_spec(150);
    spec.ihl = 7;
    send_spec(spec, 0);

    spec = tcp_spec(160);
    spec.ihl = 15;
    spec.data_offset = 15;
    send_spec(spec, 0);

    spec = tcp_spec(60);
    spec.payload = 1;
    send_spec(spec, 0);

    spec = tcp_spec(60);
    spec.payload = 0;
    send_spec(spec, 0);

    spec = tcp_spec(120);
    spec.flags = 8'h11;
    send_spec(spec, 0);

    spec = tcp_spec(130);
    spec.kind = KIND_UDP;
    send_spec(spec, 0);

    spec = tcp_spec(64);
    spec.kind = KIND_OTHER;
    send_spec(spec, 0);

    spec = tcp_spec(100);
    spec.kind = KIND_VLAN;
    send_spec(spec, 0);

    spec = tcp_spec(4096);
    send_spec(spec, 0);

    spec = tcp_spec(4095);
    send_spec(spec, 0);

    spec = tcp_spec(4100);
    send_spec(spec, 0);

    spec = tcp_spec(2049);
    send_spec(spec, 0);

    spec = tcp_spec(73);
    send_spec(spec, 0);

    spec = tcp_spec(72);
    send_spec(spec, 0);
  endfunction

  // An error code in every byte of the start column and the first two stored
  // columns, and in the last byte where it opens or closes the last column.
  function automatic void error_positions();
    frame_spec_t spec;
    for (int position = 0; position < 40; position++) begin
      spec = tcp_spec(100);
      spec.error_at = position;
      send_spec(spec, 0);
      if (position % 8 == 7) begin
        send_spec(tcp_spec(60), 0);
      end
    end

    spec = tcp_spec(72);
    spec.error_at = 71;
    send_spec(spec, 0);

    spec = tcp_spec(73);
    spec.error_at = 72;
    send_spec(spec, 0);

    spec = tcp_spec(88);
    spec.error_at = 87;
    send_spec(spec, 0);
  endfunction

  // Reset with idle lanes, release, then frames with lane errors.
  task automatic run_error_positions(input string name, input int skew0, input int skew1, input int skew2,
                                     input int skew3);
    int errors_before;
    int errored_before;
    errors_before = failures;
    errored_before = error_frames;
    rx_rst_n = 1'b0;
    core_cycles(8);
    restart_stream(skew0, skew1, skew2, skew3);
    idle_columns(40);
    back_to_back_minimum(4);
    error_positions();
    back_to_back_minimum(4);
    idle_columns(4);
    flush_line();
    rx_rst_n = 1'b1;
    mark_skippable_after(0, 2);
    wait_stream_end();
    if (error_frames - errored_before != 43) begin
      fail($sformatf("%0d errored frames ended with rxs_err, expected 43", error_frames - errored_before));
    end
    $display("SCENARIO %s skews %0d %0d %0d %0d: %0d good, %0d errored, %0d skipped, %s", name,
             skew0, skew1, skew2, skew3, good_frames, error_frames, skipped_frames,
             failures == errors_before ? "ok" : "FAILED");
  endtask

  // Reset with idle lanes, release, then frames.
  task automatic run_idle_start(input string name, input int skew0, input int skew1, input int skew2,
                                input int skew3, input bit specials);
    int errors_before;
    errors_before = failures;
    rx_rst_n = 1'b0;
    core_cycles(8);
    restart_stream(skew0, skew1, skew2, skew3);
    idle_columns(40);
    back_to_back_minimum(12);
    mixed_frames(20);
    if (specials) begin
      special_frames();
    end
    back_to_back_minimum(30);
    mixed_frames(10);
    idle_columns(4);
    flush_line();
    rx_rst_n = 1'b1;
    mark_skippable_after(0, 2);
    wait_stream_end();
    if (!stat_rx_aligned) fail("stat_rx_aligned low after traffic");
    $display("SCENARIO %s skews %0d %0d %0d %0d: %0d good, %0d errored, %0d skipped, %s", name,
             skew0, skew1, skew2, skew3, good_frames, error_frames, skipped_frames,
             failures == errors_before ? "ok" : "FAILED");
  endtask

  // Frames run through the release of the receive reset.
  task automatic run_live_release(input string name, input int skew0, input int skew1, input int skew2,
                                  input int skew3, input bit cycled = 1'b0);
    int errors_before;
    int release_column;
    errors_before = failures;
    rx_rst_n = 1'b0;
    core_cycles(8);
    restart_stream(skew0, skew1, skew2, skew3);
    if (cycled) begin
      cycled_minimum(90);
    end else begin
      back_to_back_minimum(40);
      mixed_frames(6);
      back_to_back_minimum(40);
    end
    flush_line();
    core_cycles($urandom_range(20, 60));
    rx_rst_n = 1'b1;
    release_column = lane_count[0];

    // Short frames of varying length take up to three starts to learn the
    // intervals between them, one more when the last two intervals repeat,
    // and one more when the release splits a start across the lanes.
    mark_skippable_after(release_column, cycled ? 5 : 3);
    wait_stream_end();
    $display("SCENARIO %s skews %0d %0d %0d %0d: %0d good, %0d errored, %0d skipped, %s", name,
             skew0, skew1, skew2, skew3, good_frames, error_frames, skipped_frames,
             failures == errors_before ? "ok" : "FAILED");
  endtask

  // Receive reset asserted while a frame is on rxs, for the minimum length.
  task automatic run_mid_frame_reset(input string name, input int skew0, input int skew1, input int skew2,
                                     input int skew3, input int hold_ps);
    int errors_before;
    int cuts_before;
    int waited;
    errors_before = failures;
    rx_rst_n = 1'b0;
    core_cycles(8);
    restart_stream(skew0, skew1, skew2, skew3);
    idle_columns(40);
    mixed_frames(8);
    for (int i = 0; i < 6; i++) begin
      send_spec(tcp_spec(1514), 0);
    end
    back_to_back_minimum(20);
    mixed_frames(8);
    flush_line();
    rx_rst_n = 1'b1;
    mark_skippable_after(0, 2);

    // Wait for a long frame well inside its beats on rxs.
    waited = 0;
    while (!(rxs_valid && !rxs_last && got.size() >= 512 && got.size() < 600
             && expect_pointer < expect_length.size() && expect_length[expect_pointer] > 1200)
           && waited < 20000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 20000) fail("no long frame seen before the reset");
    cuts_before = cut_frames;
    cut_until = $time + 40 * 2 * CORE_HALF_PS;
    #($urandom_range(0, 999));
    rx_rst_n = 1'b0;
    #(hold_ps);
    rx_rst_n = 1'b1;
    mark_skippable_after(lane_count[0], 3);
    core_cycles(40);
    if (cut_frames != cuts_before + 1) fail("frame in flight not ended with rxs_last and rxs_err");
    if (frame_open) fail("frame still open after the receive reset");
    wait_stream_end();
    $display("SCENARIO %s skews %0d %0d %0d %0d: %0d good, %0d cut, %0d skipped, %s", name,
             skew0, skew1, skew2, skew3, good_frames, cut_frames, skipped_frames,
             failures == errors_before ? "ok" : "FAILED");
  endtask

  // ---------------------------------------------------------------------------
  // Lane errors in the first frame of a search
  // ---------------------------------------------------------------------------

  // Receive reset with idle lanes, then a first frame with an error code and
  // good frames behind it. The first two frames may be lost while the lanes
  // find their step, and the errored one may also end with rxs_err, but no
  // frame may leave as good unless it was sent as that frame. Every other
  // round puts the error in the start column (frame bytes 0 to 7), where it
  // falls on the first word of lane 2 or 3 that the search takes as a mark.
  task automatic reset_then_error(input int skews [4], input int hold_ps, input int lead_columns,
                                  input int length, input int error_at, input bit exact);
    frame_spec_t spec;

    rx_rst_n = 1'b0;
    restart_stream(skews[0], skews[1], skews[2], skews[3]);
    idle_columns(lead_columns);
    spec = tcp_spec(length);
    spec.error_at = error_at;
    build_frame(spec);

    // Lane 3 of the start column reads 0x2_5B8CFE69
    if (exact) begin
      frame[4] = 8'h69;
      frame[6] = 8'h8C;
      frame[7] = 8'h5B;
    end
    send_frame(error_at, 0);

    if (exact) begin
      send_spec(tcp_spec(164), 0);
      send_spec(tcp_spec(1514), 0);
      send_spec(tcp_spec(60), 0);
      send_spec(tcp_spec(300), 1);
      send_spec(tcp_spec(72), 0);
      send_spec(tcp_spec(600), 0);
    end else begin
      for (int i = 0; i < 3; i++) begin
        send_spec(tcp_spec($urandom_range(150, 400)), $urandom_range(0, 1));
      end
    end
    idle_columns(4);
    flush_line();

    #(hold_ps);
    rx_rst_n = 1'b1;
    mark_skippable_after(0, 2);
    wait_stream_end();
  endtask

  task automatic run_reset_error(input int rounds);
    int errors_before;
    int round_errors;
    int failed_rounds;
    int skews [4];
    int length;
    int error_at;

    errors_before = failures;
    loose_errors  = 1'b1;
    rx_rst_n = 1'b1;
    core_cycles(100);

    // Frame byte 5 in lane 3 of the start column, 33 ns after a 6.7 ns reset
    skews = '{0, 0, 0, 0};
    reset_then_error(skews, 6700, 31, 164, 5, 1'b1);
    $display("SCENARIO lane error at frame byte 5 after a receive reset: %s",
             failures == errors_before ? "ok" : "FAILED");

    failed_rounds = 0;
    for (int round = 0; round < rounds; round++) begin
      round_errors = failures;
      for (int lane = 0; lane < 4; lane++) begin
        skews[lane] = $urandom_range(0, 3);
      end
      length = $urandom_range(60, 240);
      error_at = round % 2 == 0 ? $urandom_range(0, 7) : $urandom_range(0, length - 1);
      core_cycles(1);
      #($urandom_range(0, 999));
      reset_then_error(skews, $urandom_range(5120, 10000), $urandom_range(12, 40), length, error_at, 1'b0);
      if (failures != round_errors) begin
        failed_rounds++;
      end
    end
    loose_errors = 1'b0;
    $display("SCENARIO %0d receive resets, each before a frame with a lane error: %0d rounds failed, %s",
             rounds, failed_rounds, failures == errors_before ? "ok" : "FAILED");
  endtask

  // One stream in which a lane slips by a word in the gap before a frame with
  // an error code. The slip makes that frame's start a realignment, and the
  // search runs on it and the frames behind it. The errored frame and the two
  // after it may be lost, and the third must arrive. Every other error falls
  // in the start column, as in run_reset_error.
  task automatic run_realign_error(input int rounds);
    int errors_before;
    int planned [4];
    int lane;
    int step;
    int length;
    frame_spec_t spec;

    errors_before = failures;
    rx_rst_n = 1'b0;
    core_cycles(8);
    for (int i = 0; i < 4; i++) begin
      planned[i] = $urandom_range(0, 3);
    end
    restart_stream(planned[0], planned[1], planned[2], planned[3]);
    idle_columns(40);
    for (int i = 0; i < 4; i++) begin
      send_spec(tcp_spec($urandom_range(150, 400)), 0);
    end

    for (int round = 0; round < rounds; round++) begin
      // Slip at the last of at least two idle columns
      idle_columns(2 + $urandom_range(0, 12));
      lane = $urandom_range(0, 3);
      if (planned[lane] == 0) begin
        step = 1;
      end else if (planned[lane] == 3) begin
        step = -1;
      end else begin
        step = $urandom_range(0, 1) == 1 ? 1 : -1;
      end
      planned[lane] += step;
      slip_column[lane].push_back((stream_data.size() * 16 + line_byte.size()) / 16 - 1);
      slip_step[lane].push_back(step);

      length = $urandom_range(60, 240);
      spec = tcp_spec(length);
      spec.error_at = round % 2 == 0 ? $urandom_range(0, 7) : $urandom_range(0, length - 1);
      send_spec(spec, 0);
      expect_skippable[expect_skippable.size() - 1] = 1'b1;
      for (int i = 0; i < 3; i++) begin
        send_spec(tcp_spec($urandom_range(150, 400)), $urandom_range(0, 1));
        if (i < 2) begin
          expect_skippable[expect_skippable.size() - 1] = 1'b1;
        end
      end
    end
    idle_columns(4);
    flush_line();

    loose_errors = 1'b1;
    rx_rst_n = 1'b1;
    mark_skippable_after(0, 2);
    wait_stream_end();
    loose_errors = 1'b0;
    $display("SCENARIO %0d realignments, each on a frame with a lane error: %0d good, %0d errored, %0d lost, %s",
             rounds, good_frames, error_frames, skipped_frames + cut_frames,
             failures == errors_before ? "ok" : "FAILED");
  endtask

  // ---------------------------------------------------------------------------
  // Frames ended by an error code
  // ---------------------------------------------------------------------------

  // Length of a TCP frame with a payload of 10 to 1,000 bytes whose
  // terminate falls in the given byte of its last column.
  function automatic int length_at(input int position);
    int length;
    length = 54 + $urandom_range(10, 985);
    length += (position - (8 + length) % 16 + 16) % 16;
    return length;
  endfunction

  // Streams of good frames in which a frame ends with FE in place of FD, and
  // a good frame follows at the least gap or one column later. Every other
  // such frame ends in the last byte of lane 1, where at the least gap FE is
  // the only control byte of lane 1 before the next start column. The others
  // step the end through all 16 bytes of the column.
  task automatic run_error_end(input int streams, input int rounds);
    int errors_before;
    int stream_errors;
    int failed_streams;
    int skews [4];
    int position;
    int ended [$];
    int after [$];
    int ended_sent;
    int ended_seen;
    int after_sent;
    int after_seen;

    errors_before  = failures;
    failed_streams = 0;
    ended_sent     = 0;
    ended_seen     = 0;
    after_sent     = 0;
    after_seen     = 0;
    loose_errors   = 1'b1;

    for (int stream = 0; stream < streams; stream++) begin
      stream_errors = failures;
      rx_rst_n = 1'b0;
      core_cycles(8);
      for (int lane = 0; lane < 4; lane++) begin
        skews[lane] = $urandom_range(0, 3);
      end
      restart_stream(skews[0], skews[1], skews[2], skews[3]);
      idle_columns(40);
      for (int i = 0; i < 4; i++) begin
        send_spec(tcp_spec($urandom_range(150, 400)), 0);
      end

      ended.delete();
      after.delete();
      for (int round = 0; round < rounds; round++) begin
        position = round % 2 == 0 ? 7 : (round / 2) % 16;
        build_frame(tcp_spec(length_at(position)));
        send_frame(-1, $urandom_range(0, 1), 1'b1);
        ended.push_back(expect_length.size() - 1);

        send_spec(tcp_spec(54 + $urandom_range(10, 1000)), $urandom_range(0, 1));
        after.push_back(expect_length.size() - 1);

        repeat ($urandom_range(0, 1)) begin
          send_spec(tcp_spec(54 + $urandom_range(10, 1000)), $urandom_range(0, 1));
        end
      end
      idle_columns(4);
      flush_line();

      rx_rst_n = 1'b1;
      mark_skippable_after(0, 2);
      wait_stream_end();

      // Tally before the next stream clears the expected frames
      foreach (ended[i]) begin
        ended_sent++;
        if (expect_seen[ended[i]]) begin
          ended_seen++;
        end
      end
      foreach (after[i]) begin
        after_sent++;
        if (expect_seen[after[i]]) begin
          after_seen++;
        end
      end
      if (failures != stream_errors) begin
        failed_streams++;
      end
    end
    loose_errors = 1'b0;

    if (ended_seen != ended_sent) begin
      fail($sformatf("%0d of %0d frames ended by FE seen with rxs_err", ended_seen, ended_sent));
    end
    if (after_seen != after_sent) begin
      fail($sformatf("%0d of %0d good frames after an FE end delivered", after_seen, after_sent));
    end
    $display("SCENARIO %0d streams with frames ended by FE: %0d sent, %0d seen with rxs_err; good frames after them: %0d sent, %0d delivered; %0d streams failed, %s",
             streams, ended_sent, ended_seen, after_sent, after_seen, failed_streams,
             failures == errors_before ? "ok" : "FAILED");
  endtask

  // ---------------------------------------------------------------------------
  // Receive resets at every phase of the core clock
  // ---------------------------------------------------------------------------

  // Live frames, half of them ending with terminate in byte 0 of a column.
  // Each pulse waits for a chosen column on col_valid, then falls at a
  // sub-cycle offset before the next edge. Offsets step by 389 ps modulo
  // 998, so successive pulses cover the whole core cycle.
  task automatic run_reset_edges();
    int  errors_before;
    int  skews [4];
    int  length;
    int  pulses;
    int  target;
    int  waited;
    int  offset;
    int  ends_before;
    bit  hit;
    bit  open_at_reset;

    errors_before = failures;
    rx_rst_n = 1'b0;
    core_cycles(8);
    for (int lane = 0; lane < 4; lane++) begin
      skews[lane] = $urandom_range(0, 2);
    end
    restart_stream(skews[0], skews[1], skews[2], skews[3]);
    idle_columns(40);
    for (int i = 0; i < 1600; i++) begin
      length = $urandom_range(60, 400);
      if (i % 2 == 0) begin
        length = 16 * $urandom_range(4, 24) + 8;
      end
      send_spec(tcp_spec(length), $urandom_range(0, 1));
    end
    idle_columns(4);
    flush_line();

    check_edges  = 1'b1;
    loose_errors = 1'b1;
    rx_rst_n = 1'b1;
    mark_skippable_after(0, 2);

    pulses = 0;
    while (lane_count[0] + 800 < stream_data.size()) begin
      core_cycles($urandom_range(150, 400));

      // 0: terminate in byte 0, 1: any column with a control byte, 2: any column
      target = pulses % 3;
      waited = 0;
      do begin
        @(posedge core_clk);
        #1;
        waited++;
        hit = dut.u_deskew.col_valid
              && (target == 2
                  || (target == 1 && dut.u_deskew.col_ctrl != 16'h0)
                  || (target == 0 && dut.u_deskew.col_ctrl[0] && dut.u_deskew.col_data[7:0] == 8'hFD));
      end while (!hit && waited < 1000);
      if (!hit) fail($sformatf("no target column %0d for reset pulse %0d", target, pulses));

      offset = 1 + (pulses * 389 + $urandom_range(0, 388)) % 998;
      #(offset - 1);
      open_at_reset = frame_open;
      ends_before   = frame_ends;
      rx_rst_n = 1'b0;
      mark_skippable_after(lane_count[0], 0);
      #($urandom_range(5120, 12000));
      rx_rst_n = 1'b1;
      mark_skippable_after(lane_count[0], 4);
      core_cycles(32);
      if (open_at_reset && frame_ends == ends_before) begin
        fail($sformatf("frame open at reset pulse %0d not ended with rxs_last", pulses));
      end
      pulses++;
    end
    wait_stream_end();
    check_edges  = 1'b0;
    loose_errors = 1'b0;
    $display("SCENARIO %0d receive resets at sub-cycle offsets, skews %0d %0d %0d %0d: %0d good, %0d cut, %0d skipped, %s",
             pulses, skews[0], skews[1], skews[2], skews[3], good_frames, cut_frames, skipped_frames,
             failures == errors_before ? "ok" : "FAILED");
  endtask

  initial begin
    int skews [4];
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    fault = $test$plusargs("fault");
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    skew = '{0, 0, 0, 0};

    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    core_cycles(10);
    core_rst_n = 1'b1;
    core_cycles(10);

    // Back-to-back minimum frames repeat every five columns, so in such
    // traffic a start is found unambiguously only while lanes are within two
    // words of lane 0. Wider skews run live with frame lengths that vary, and
    // the ambiguous case runs alone as a listed miss.
    if ($test$plusargs("ambiguous")) begin
      run_live_release("lanes three apart, live", 3, 2, 0, 3);
    end else if (test == "reset_error") begin
      run_reset_error(300);
    end else if (test == "realign_error") begin
      run_realign_error(300);
    end else if (test == "reset_edges") begin
      run_reset_edges();
    end else if (test == "error_end") begin
      run_error_end(16, 40);
    end else if (test != "") begin
      fail($sformatf("unknown test %s", test));
    end else begin
      run_idle_start("aligned", 0, 0, 0, 0, 1'b1);
      run_error_positions("lane errors", 0, 0, 0, 0);
      run_error_positions("lane errors", 0, 3, 1, 2);
      run_idle_start("lane 2 ahead", 1, 1, 0, 1, 1'b0);
      run_live_release("lane 2 ahead, live", 1, 1, 0, 1);
      for (int round = 0; round < 4; round++) begin
        for (int lane = 0; lane < 4; lane++) begin
          skews[lane] = $urandom_range(0, 3);
        end
        run_idle_start("skewed", skews[0], skews[1], skews[2], skews[3], round == 0);
        for (int lane = 0; lane < 4; lane++) begin
          skews[lane] = $urandom_range(0, 1);
        end
        run_live_release("skewed, live", skews[0], skews[1], skews[2], skews[3]);
      end
      run_idle_start("lane 0 late", 3, 0, 0, 0, 1'b1);
      run_idle_start("lanes spread", 0, 1, 2, 3, 1'b0);
      run_live_release("lanes one apart, live", 1, 0, 1, 0);
      run_live_release("lane 0 late, cycled lengths", 3, 0, 0, 0, 1'b1);
      run_live_release("lanes spread, cycled lengths", 0, 1, 2, 3, 1'b1);
      run_live_release("lanes three apart, cycled lengths", 3, 1, 0, 3, 1'b1);
      for (int round = 0; round < 3; round++) begin
        for (int lane = 0; lane < 4; lane++) begin
          skews[lane] = $urandom_range(0, 3);
        end
        run_live_release("skewed, cycled lengths", skews[0], skews[1], skews[2], skews[3], 1'b1);
      end
      run_mid_frame_reset("receive reset", 0, 2, 1, 3, 5120);
      run_mid_frame_reset("receive reset", 3, 0, 2, 1, 5120);
    end

    $display("FIGURE good_frames %0d", good_frames);
    $display("FIGURE errored_frames %0d", error_frames);
    $display("FIGURE checksum_errors %0d", csum_errors);
    $display("FIGURE mergeable_frames %0d", mergeable_frames);
    $display("FIGURE skipped_frames %0d", skipped_frames);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
