// ---------------------------------------------------------------------------
// ipoib_bridge_tb.sv
// Self-checking top-level testbench of the bridge
// ---------------------------------------------------------------------------

module ipoib_bridge_tb;

  import ref_model_pkg::*;
  import tb_pkg::*;
  import tb_flow_pkg::*;

  // ===========================================================================
  // Clocks, resets and pins
  // ===========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         pclk;
  logic         presetn;
  logic         rx_fclk   [4][4];
  logic [35:0]  rx_data   [4][4];
  logic         rx_rst_n  [4];
  logic         tx_clk    [4];
  logic         tx_rst_n  [4];
  logic         tx_fclk   [4][4];
  logic [35:0]  tx_data   [4][4];

  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tdest;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tdest;

  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  string        test_name;
  string        then_name;
  int           seed;
  real          core_period;

  function automatic int plusarg_seed();
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction

  // Phases of the lane and APB clocks follow the seed, so each lane meets the core at its own offset
  function automatic real clock_phase(int index);
    bit [31:0] value;
    value = 32'(plusarg_seed()) * 32'h9E3779B1 + 32'(index + 1) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return real'(value % 1280) / 1000.0;
  endfunction

  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(3.0 * clock_phase(20));
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_clock
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      initial begin
        rx_fclk[port][lane] = 1'b0;
        #(clock_phase(4 * port + lane));
        forever begin
          #(LANE_PERIOD_NS / 2.0);
          rx_fclk[port][lane] = ~rx_fclk[port][lane];
        end
      end
    end

    initial begin
      tx_clk[port] = 1'b0;
      #(clock_phase(16 + port));
      forever begin
        #(LANE_PERIOD_NS / 2.0);
        tx_clk[port] = ~tx_clk[port];
      end
    end
  end

  // Power-on: every reset pin leaves its unknown start through 1 and falls
  // 1 ps later, before any clock edge. A four-state simulator sees X to 0 as
  // the asserting edge of an asynchronous reset; a two-state one that starts
  // the pin at a random 0 would see no edge, and the design's registers would
  // keep their random start until the first clock edge.
  initial begin
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    for (int port = 0; port < 4; port++) begin
      rx_rst_n[port] = 1'b1;
      tx_rst_n[port] = 1'b1;
    end
    scan_en = 1'b0;
    scan_in = '0;
    #0.001;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    for (int port = 0; port < 4; port++) begin
      rx_rst_n[port] = 1'b0;
      tx_rst_n[port] = 1'b0;
    end
  end

  // ===========================================================================
  // Design and bench units
  // ===========================================================================

  ipoib_bridge dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),

    .p0_rx_fclk_0     (rx_fclk[0][0]),
    .p0_rx_fclk_1     (rx_fclk[0][1]),
    .p0_rx_fclk_2     (rx_fclk[0][2]),
    .p0_rx_fclk_3     (rx_fclk[0][3]),
    .p0_rx_data_0     (rx_data[0][0]),
    .p0_rx_data_1     (rx_data[0][1]),
    .p0_rx_data_2     (rx_data[0][2]),
    .p0_rx_data_3     (rx_data[0][3]),
    .p0_rx_rst_n      (rx_rst_n[0]),
    .p0_tx_clk        (tx_clk[0]),
    .p0_tx_rst_n      (tx_rst_n[0]),
    .p0_tx_fclk_0     (tx_fclk[0][0]),
    .p0_tx_fclk_1     (tx_fclk[0][1]),
    .p0_tx_fclk_2     (tx_fclk[0][2]),
    .p0_tx_fclk_3     (tx_fclk[0][3]),
    .p0_tx_data_0     (tx_data[0][0]),
    .p0_tx_data_1     (tx_data[0][1]),
    .p0_tx_data_2     (tx_data[0][2]),
    .p0_tx_data_3     (tx_data[0][3]),

    .p1_rx_fclk_0     (rx_fclk[1][0]),
    .p1_rx_fclk_1     (rx_fclk[1][1]),
    .p1_rx_fclk_2     (rx_fclk[1][2]),
    .p1_rx_fclk_3     (rx_fclk[1][3]),
    .p1_rx_data_0     (rx_data[1][0]),
    .p1_rx_data_1     (rx_data[1][1]),
    .p1_rx_data_2     (rx_data[1][2]),
    .p1_rx_data_3     (rx_data[1][3]),
    .p1_rx_rst_n      (rx_rst_n[1]),
    .p1_tx_clk        (tx_clk[1]),
    .p1_tx_rst_n      (tx_rst_n[1]),
    .p1_tx_fclk_0     (tx_fclk[1][0]),
    .p1_tx_fclk_1     (tx_fclk[1][1]),
    .p1_tx_fclk_2     (tx_fclk[1][2]),
    .p1_tx_fclk_3     (tx_fclk[1][3]),
    .p1_tx_data_0     (tx_data[1][0]),
    .p1_tx_data_1     (tx_data[1][1]),
    .p1_tx_data_2     (tx_data[1][2]),
    .p1_tx_data_3     (tx_data[1][3]),

    .p2_rx_fclk_0     (rx_fclk[2][0]),
    .p2_rx_fclk_1     (rx_fclk[2][1]),
    .p2_rx_fclk_2     (rx_fclk[2][2]),
    .p2_rx_fclk_3     (rx_fclk[2][3]),
    .p2_rx_data_0     (rx_data[2][0]),
    .p2_rx_data_1     (rx_data[2][1]),
    .p2_rx_data_2     (rx_data[2][2]),
    .p2_rx_data_3     (rx_data[2][3]),
    .p2_rx_rst_n      (rx_rst_n[2]),
    .p2_tx_clk        (tx_clk[2]),
    .p2_tx_rst_n      (tx_rst_n[2]),
    .p2_tx_fclk_0     (tx_fclk[2][0]),
    .p2_tx_fclk_1     (tx_fclk[2][1]),
    .p2_tx_fclk_2     (tx_fclk[2][2]),
    .p2_tx_fclk_3     (tx_fclk[2][3]),
    .p2_tx_data_0     (tx_data[2][0]),
    .p2_tx_data_1     (tx_data[2][1]),
    .p2_tx_data_2     (tx_data[2][2]),
    .p2_tx_data_3     (tx_data[2][3]),

    .p3_rx_fclk_0     (rx_fclk[3][0]),
    .p3_rx_fclk_1     (rx_fclk[3][1]),
    .p3_rx_fclk_2     (rx_fclk[3][2]),
    .p3_rx_fclk_3     (rx_fclk[3][3]),
    .p3_rx_data_0     (rx_data[3][0]),
    .p3_rx_data_1     (rx_data[3][1]),
    .p3_rx_data_2     (rx_data[3][2]),
    .p3_rx_data_3     (rx_data[3][3]),
    .p3_rx_rst_n      (rx_rst_n[3]),
    .p3_tx_clk        (tx_clk[3]),
    .p3_tx_rst_n      (tx_rst_n[3]),
    .p3_tx_fclk_0     (tx_fclk[3][0]),
    .p3_tx_fclk_1     (tx_fclk[3][1]),
    .p3_tx_fclk_2     (tx_fclk[3][2]),
    .p3_tx_fclk_3     (tx_fclk[3][3]),
    .p3_tx_data_0     (tx_data[3][0]),
    .p3_tx_data_1     (tx_data[3][1]),
    .p3_tx_data_2     (tx_data[3][2]),
    .p3_tx_data_3     (tx_data[3][3]),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tdest      (s_axis_tdest),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tdest      (m_axis_tdest),

    .pclk              (pclk),
    .presetn           (presetn),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),

    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  for (genvar port = 0; port < 4; port++) begin : g_lanes
    rx_lane_driver #(.PORT(port)) u_rx_driver (
      .fclk_0 (rx_fclk[port][0]),
      .fclk_1 (rx_fclk[port][1]),
      .fclk_2 (rx_fclk[port][2]),
      .fclk_3 (rx_fclk[port][3]),
      .data_0 (rx_data[port][0]),
      .data_1 (rx_data[port][1]),
      .data_2 (rx_data[port][2]),
      .data_3 (rx_data[port][3])
    );

    tx_lane_monitor #(.PORT(port)) u_tx_monitor (
      .tx_clk   (tx_clk[port]),
      .tx_rst_n (tx_rst_n[port]),
      .fclk_0   (tx_fclk[port][0]),
      .fclk_1   (tx_fclk[port][1]),
      .fclk_2   (tx_fclk[port][2]),
      .fclk_3   (tx_fclk[port][3]),
      .data_0   (tx_data[port][0]),
      .data_1   (tx_data[port][1]),
      .data_2   (tx_data[port][2]),
      .data_3   (tx_data[port][3])
    );
  end

  axis_source_driver u_source (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tready (s_axis_tready),
    .tvalid (s_axis_tvalid),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tdest  (s_axis_tdest)
  );

  axis_sink_monitor u_sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (m_axis_tvalid),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tdest  (m_axis_tdest),
    .tready (m_axis_tready)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_FLOW_TIMEOUT   = 12'h004;
  localparam bit [11:0] REG_PAGES_FREE     = 12'h008;
  localparam bit [11:0] REG_M_DATAGRAMS    = 12'h00C;
  localparam bit [11:0] REG_M_FRAMES       = 12'h010;
  localparam bit [11:0] REG_FLUSH_SIZE     = 12'h014;
  localparam bit [11:0] REG_FLUSH_GAP      = 12'h018;
  localparam bit [11:0] REG_FLUSH_NONMERGE = 12'h01C;
  localparam bit [11:0] REG_FLUSH_PRESSURE = 12'h020;
  localparam bit [11:0] REG_FLUSH_TIMEOUT  = 12'h024;
  localparam bit [11:0] REG_S_DATAGRAMS    = 12'h028;

  localparam int        PORT_DA_LO         = 'h00;
  localparam int        PORT_DA_HI         = 'h04;
  localparam int        PORT_SA_LO         = 'h08;
  localparam int        PORT_SA_HI         = 'h0C;
  localparam int        PORT_MTU           = 'h10;
  localparam int        PORT_MSS           = 'h14;
  localparam int        PORT_RX_FRAMES     = 'h18;
  localparam int        PORT_RX_ERRORS     = 'h1C;
  localparam int        PORT_RX_CSUM       = 'h20;
  localparam int        PORT_RX_NO_PAGE    = 'h24;
  localparam int        PORT_TX_FRAMES     = 'h28;
  localparam int        PORT_TX_MTU_DROPS  = 'h2C;
  localparam int        PORT_STATUS        = 'h30;

  localparam bit [31:0] ID_VALUE           = 32'h1B0E0100;
  localparam int        TOTAL_PAGES        = 32;

  localparam real       CORE_RESET_MIN_NS  = 40.0;
  localparam real       APB_RESET_MIN_NS   = 40.0;
  localparam real       LANE_RESET_MIN_NS  = 5.12;
  localparam real       PORT_GBPS_LIMIT    = 96.0;

  function automatic bit [11:0] port_register(int port, int offset);
    return 12'(256 + 64 * port + offset);
  endfunction

  function automatic bit register_mapped(bit [11:0] address, output bit writable);
    bit [11:0] word;
    int        offset;
    word     = {address[11:2], 2'b00};
    writable = 1'b0;
    if (word <= REG_S_DATAGRAMS) begin
      writable = (word == REG_FLOW_TIMEOUT);
      return 1'b1;
    end
    if (word >= 12'h100 && word < 12'h200) begin
      offset = int'(word - 12'h100) % 64;
      if (offset <= PORT_STATUS) begin
        writable = (offset <= PORT_MSS);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit [31:0] stored_value(bit [11:0] word, bit [31:0] written);
    int offset;
    if (word == REG_FLOW_TIMEOUT) begin
      return {16'h0, written[15:0]};
    end
    offset = int'(word - 12'h100) % 64;
    case (offset)
      PORT_DA_HI, PORT_SA_HI: return {16'h0, written[15:0]};
      PORT_MTU:               return 32'(clamp_mtu(written));
      PORT_MSS:               return {20'h0, written[11:0]};
      default:                return written;
    endcase
  endfunction

  // ===========================================================================
  // Run state
  // ===========================================================================

  port_config_t port_config [4];
  bit [31:0]    register_value [bit [11:0]];
  int           expect_rx_frames [4];
  int           expect_rx_errors [4];
  int           expect_rx_csum   [4];
  int           expect_mtu_drops [4];
  int           expect_s_datagrams;
  int           tx_matched_base  [4];
  int           m_datagram_base;
  int           m_frame_base;
  int           no_page_base     [4];
  int           rx_frames_base   [4];
  int           bench_errors;
  string        bench_messages [$];
  bit           apb_busy;
  real          core_release_time;
  int           refused_first_accesses;
  int           core_resets;
  bit           traffic_on;
  tcp_flow      background_flows [4];
  tcp_flow      release_flows    [4];
  packet_fields_t background_tx  [4];
  int           background_rx_min;
  int           background_rx_max;
  int           background_tx_min;
  int           background_tx_max;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_messages.size() < 30) begin
      bench_messages.push_back($sformatf("[%0.2f ns] %s", $realtime, text));
    end
  endfunction

  function automatic void reset_register_model();
    register_value.delete();
    register_value[REG_FLOW_TIMEOUT] = 32'd8;
    for (int port = 0; port < 4; port++) begin
      register_value[port_register(port, PORT_DA_LO)] = 32'h0;
      register_value[port_register(port, PORT_DA_HI)] = 32'h0;
      register_value[port_register(port, PORT_SA_LO)] = 32'h0;
      register_value[port_register(port, PORT_SA_HI)] = 32'h0;
      register_value[port_register(port, PORT_MTU)]   = 32'd1500;
      register_value[port_register(port, PORT_MSS)]   = 32'd1460;
    end
  endfunction

  function automatic void apply_port_config();
    for (int port = 0; port < 4; port++) begin
      port_config[port].da  = {register_value[port_register(port, PORT_DA_HI)][15:0],
                               register_value[port_register(port, PORT_DA_LO)]};
      port_config[port].sa  = {register_value[port_register(port, PORT_SA_HI)][15:0],
                               register_value[port_register(port, PORT_SA_LO)]};
      port_config[port].mtu = int'(register_value[port_register(port, PORT_MTU)]);
      port_config[port].mss = int'(register_value[port_register(port, PORT_MSS)]);
    end
  endfunction

  // Counts the design restarts from zero at a core reset
  function automatic void clear_expected_counts();
    for (int port = 0; port < 4; port++) begin
      expect_rx_frames[port] = 0;
      expect_rx_errors[port] = 0;
      expect_rx_csum[port]   = 0;
      expect_mtu_drops[port] = 0;
      tx_matched_base[port]  = tx_checkers[port].matched;
      no_page_base[port]     = rx_checker.dropped[port];
      rx_frames_base[port]   = 0;
    end
    expect_s_datagrams = 0;
    m_datagram_base    = u_sink.datagrams;
    m_frame_base       = rx_checker.frames_in_datagrams;
  endfunction

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================

  function automatic void send_rx(int port, frame_item frame, int error_at = -1, int idle_before = 0);
    rx_info_t info;
    bit       cut;
    bit       good;
    info = classify(frame.data);
    cut  = (error_at >= 0) || (frame.data.size() > MAX_RX_FRAME);
    good = !cut && info.csum_ok;
    if (cut) begin
      expect_rx_errors[port]++;
    end else begin
      expect_rx_frames[port]++;
      if (!info.csum_ok) begin
        expect_rx_csum[port]++;
      end
    end
    rx_streams[port].send(frame, error_at, idle_before, good);
  endfunction

  function automatic void send_datagram(int dest, input bytes_t bytes);
    frame_item     item;
    segment_result result;
    item   = new(bytes);
    result = segment_datagram(bytes, port_config[dest]);
    foreach (result.frames[i]) begin
      tx_checkers[dest].expected.push_back(result.frames[i]);
    end
    if (result.dropped) begin
      expect_mtu_drops[dest]++;
    end
    expect_s_datagrams++;
    source.queue[dest].push_back(item);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit rx_idle();
    for (int port = 0; port < 4; port++) begin
      if (rx_streams[port].backlog() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit tx_idle();
    if (source.pending() > 0 || u_source.holding) begin
      return 1'b0;
    end
    for (int port = 0; port < 4; port++) begin
      if (tx_checkers[port].expected.size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until every stream is sent and every expected frame and datagram has appeared. Where
  // drops are allowed, a flow whose FIN was dropped stays resident until its timeout, so the
  // timeout is cut to 1,024 cycles first. Frames still waiting once m_axis has then been quiet
  // for 1.5 us count as dropped, and RX_NO_PAGE must agree.
  task automatic wait_drained(real limit_ns, string what, bit receive_only = 1'b0);
    real to_time;
    bit  done;
    if (rx_checker.drops_allowed && register_value[REG_FLOW_TIMEOUT] != 32'd0) begin
      apb_write(REG_FLOW_TIMEOUT, 32'd0);
    end
    to_time = $realtime + limit_ns;
    done    = 1'b0;
    while ($realtime < to_time && !done) begin
      if (rx_idle() && (receive_only || tx_idle())) begin
        if (rx_checker.waiting_count() == 0) begin
          done = 1'b1;
        end else if (rx_checker.drops_allowed && $realtime > u_sink.last_datagram_time + 1500.0 &&
                     m_axis_tvalid !== 1'b1) begin
          done = 1'b1;
        end
      end
      if (!done) begin
        #20.0;
      end
    end
    if (!done) begin
      fail($sformatf("%s: not drained after %0.0f ns (%0d receive frames waiting, tx expected %0d/%0d/%0d/%0d, s_axis pending %0d)",
                     what, limit_ns, rx_checker.waiting_count(), tx_checkers[0].expected.size(),
                     tx_checkers[1].expected.size(), tx_checkers[2].expected.size(),
                     tx_checkers[3].expected.size(), source.pending()));
    end
    core_cycles(40);
  endtask

  // ===========================================================================
  // APB access
  // ===========================================================================

  task automatic apb_lock();
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    bit        mapped;
    bit        writable;
    bit [11:0] word;
    word   = {address[11:2], 2'b00};
    mapped = register_mapped(address, writable);
    apb_lock();
    u_apb.transfer(1'b1, address, value, rdata, error, aborted);
    apb_unlock();
    if (aborted) begin
      fail($sformatf("APB write to %03x did not complete", address));
    end else if (error !== !(mapped && writable)) begin
      fail($sformatf("APB write to %03x gave pslverr %0d", address, error));
    end
    if (!aborted && !error && mapped && writable) begin
      register_value[word] = stored_value(word, value);
      apply_port_config();
    end
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value, output bit error);
    bit aborted;
    apb_lock();
    u_apb.transfer(1'b0, address, 32'h0, value, error, aborted);
    apb_unlock();
    if (aborted) begin
      fail($sformatf("APB read of %03x did not complete", address));
    end
  endtask

  // Read one register and compare with the value expected
  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    bit        error;
    bit        mapped;
    bit        writable;
    mapped = register_mapped(address, writable);
    apb_read(address, value, error);
    if (!mapped) begin
      if (error !== 1'b1 || value !== 32'h0) begin
        fail($sformatf("read of unmapped %03x gave pslverr %0d data %08x", address, error, value));
      end
    end else if (error !== 1'b0) begin
      fail($sformatf("read of %s (%03x) gave pslverr", what, address));
    end else if (value !== expected) begin
      fail($sformatf("%s (%03x) reads %0d (%08x), expected %0d (%08x)", what, address, value, value,
                     expected, expected));
    end
  endtask

  task automatic apb_value(bit [11:0] address, output bit [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %03x gave pslverr", address));
    end
  endtask

  // Every read-write register against the model
  task automatic check_registers();
    bit [11:0] addresses[$];
    foreach (register_value[address]) begin
      addresses.push_back(address);
    end
    foreach (addresses[i]) begin
      apb_expect(addresses[i], register_value[addresses[i]], "read-write register");
    end
  endtask

  // The inverted set puts every address bit at its other value, so a bit held at
  // either value shows in one run or the other
  task automatic configure_macs(bit inverted = 1'b0);
    bit [31:0] flip;
    flip = inverted ? 32'hFFFFFFFF : 32'h0;
    for (int port = 0; port < 4; port++) begin
      apb_write(port_register(port, PORT_DA_LO), (32'hA0B0C000 + 32'(port)) ^ flip);
      apb_write(port_register(port, PORT_DA_HI), (32'hFFFF0200 + 32'(port)) ^ flip);
      apb_write(port_register(port, PORT_SA_LO), (32'h11223340 + 32'(port)) ^ flip);
      apb_write(port_register(port, PORT_SA_HI), (32'h00000600 + 32'(port)) ^ flip);
    end
  endtask

  // ===========================================================================
  // Counter checks
  // ===========================================================================

  task automatic check_receive_counters(bit exact_errors);
    for (int port = 0; port < 4; port++) begin
      apb_expect(port_register(port, PORT_RX_FRAMES), 32'(rx_frames_base[port] + expect_rx_frames[port]),
                 $sformatf("RX_FRAMES of port %0d", port));
      if (exact_errors) begin
        apb_expect(port_register(port, PORT_RX_ERRORS), 32'(expect_rx_errors[port]),
                   $sformatf("RX_ERRORS of port %0d", port));
        apb_expect(port_register(port, PORT_RX_CSUM), 32'(expect_rx_csum[port]),
                   $sformatf("RX_CSUM_ERRORS of port %0d", port));
      end
    end
  endtask

  // Across receive resets a dropped frame may also have been optional, so only a bound holds
  task automatic check_no_page_at_least();
    for (int port = 0; port < 4; port++) begin
      bit [31:0] value;
      apb_value(port_register(port, PORT_RX_NO_PAGE), value);
      if (int'(value) < rx_checker.dropped[port] - no_page_base[port]) begin
        fail($sformatf("RX_NO_PAGE of port %0d reads %0d, but %0d frames went missing", port, value,
                       rx_checker.dropped[port] - no_page_base[port]));
      end
    end
  endtask

  task automatic check_no_page_counters();
    for (int port = 0; port < 4; port++) begin
      apb_expect(port_register(port, PORT_RX_NO_PAGE), 32'(rx_checker.dropped[port] - no_page_base[port]),
                 $sformatf("RX_NO_PAGE of port %0d", port));
    end
  endtask

  task automatic check_transmit_counters();
    for (int port = 0; port < 4; port++) begin
      apb_expect(port_register(port, PORT_TX_FRAMES), 32'(tx_checkers[port].matched - tx_matched_base[port]),
                 $sformatf("TX_FRAMES of port %0d", port));
      apb_expect(port_register(port, PORT_TX_MTU_DROPS), 32'(expect_mtu_drops[port]),
                 $sformatf("TX_MTU_DROPS of port %0d", port));
    end
    apb_expect(REG_S_DATAGRAMS, 32'(expect_s_datagrams), "S_DATAGRAMS");
  endtask

  task automatic check_datagram_counters();
    apb_expect(REG_M_DATAGRAMS, 32'(u_sink.datagrams - m_datagram_base), "M_DATAGRAMS");
    apb_expect(REG_M_FRAMES, 32'(rx_checker.frames_in_datagrams - m_frame_base), "M_FRAMES");
    apb_expect(REG_PAGES_FREE, 32'(TOTAL_PAGES), "PAGES_FREE when idle");
  endtask

  task automatic check_aligned(int port);
    apb_expect(port_register(port, PORT_STATUS), 32'h1, $sformatf("STATUS of port %0d", port));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic initial_reset();
    #5.0;
    u_sink.enabled = 1'b1;
    for (int port = 0; port < 4; port++) begin
      tx_checkers[port].enabled = 1'b1;
      tx_checkers[port].cut_allowed_until = 100.0;
    end
    #(CORE_RESET_MIN_NS + 10.0 + 3.0 * clock_phase(21));

    // Release in a random order over a few nanoseconds
    for (int step = 0; step < 10; step++) begin
      int which;
      which = random.range(0, 9);
      while ((which == 0 && core_rst_n) || (which == 1 && presetn) ||
             (which >= 2 && which < 6 && rx_rst_n[which - 2]) || (which >= 6 && tx_rst_n[which - 6])) begin
        which = (which + 1) % 10;
      end
      case (which)
        0:       core_rst_n = 1'b1;
        1:       presetn    = 1'b1;
        2, 3, 4, 5: rx_rst_n[which - 2] = 1'b1;
        default: tx_rst_n[which - 6] = 1'b1;
      endcase
      #(real'(random.range(0, 900)) / 1000.0);
    end
    u_source.enabled = 1'b1;
    core_cycles(30);

    // Lanes leave reset on their own clocks, so the first frames may be taken to align
    for (int port = 0; port < 4; port++) begin
      rx_streams[port].optional_frames = 2;
      for (int index = 0; index < 2; index++) begin
        bytes_t    body;
        frame_item frame;
        body  = make_payload(32'(16 * port + index), 46);
        frame = frame_from_net(16'h88B5, body);
        send_rx(port, frame);
      end
    end
    while (!rx_idle()) begin
      #10.0;
    end
    core_cycles(60);
    for (int port = 0; port < 4; port++) begin
      bit [31:0] value;
      expect_rx_frames[port] = 0;
      apb_value(port_register(port, PORT_RX_FRAMES), value);
      rx_frames_base[port] = int'(value);
    end
  endtask

  function automatic void core_reset_asserted();
    source.abort();
    rx_checker.make_all_optional();
    for (int port = 0; port < 4; port++) begin
      rx_streams[port].forbid = 1'b1;
      tx_checkers[port].clear_expected();
      tx_checkers[port].cut_allowed_until = 1.0e12;
    end
    reset_register_model();
    apply_port_config();
    core_resets++;
  endfunction

  function automatic void core_reset_released();
    for (int port = 0; port < 4; port++) begin
      rx_streams[port].forbid          = 1'b0;
      rx_streams[port].optional_until  = $realtime + 40.0;
      rx_streams[port].optional_frames = 2;
      tx_checkers[port].cut_allowed_until = $realtime + 200.0;
    end
    core_release_time = $realtime;
    clear_expected_counts();
  endfunction

  function automatic void rx_reset_asserted(int port);
    rx_streams[port].forbid = 1'b1;
    rx_checker.make_port_optional(port, $realtime - 60.0, 1.0e12);
  endfunction

  function automatic void rx_reset_released(int port);
    rx_streams[port].forbid          = 1'b0;
    rx_streams[port].optional_until  = $realtime + 40.0;
    rx_streams[port].optional_frames = 2;
  endfunction

  function automatic void tx_reset_asserted(int port);
    tx_checkers[port].allow_loss(4);
    tx_checkers[port].cut_allowed_until = 1.0e12;
  endfunction

  function automatic void tx_reset_released(int port);
    tx_checkers[port].cut_allowed_until = $realtime + 200.0;
  endfunction

  // Reset numbering: 0 core, 1 presetn, 2..5 receive of port 0..3, 6..9 transmit of port 0..3
  function automatic string reset_name(int which);
    if (which == 0) begin
      return "core_rst_n";
    end
    if (which == 1) begin
      return "presetn";
    end
    if (which < 6) begin
      return $sformatf("p%0d_rx_rst_n", which - 2);
    end
    return $sformatf("p%0d_tx_rst_n", which - 6);
  endfunction

  function automatic real reset_minimum(int which);
    if (which == 0) begin
      return CORE_RESET_MIN_NS;
    end
    if (which == 1) begin
      return APB_RESET_MIN_NS;
    end
    return LANE_RESET_MIN_NS;
  endfunction

  function automatic void assert_reset(int which);
    case (which)
      0: begin
        core_rst_n = 1'b0;
        core_reset_asserted();
      end
      1: presetn = 1'b0;
      2, 3, 4, 5: begin
        rx_rst_n[which - 2] = 1'b0;
        rx_reset_asserted(which - 2);
      end
      default: begin
        tx_rst_n[which - 6] = 1'b0;
        tx_reset_asserted(which - 6);
      end
    endcase
  endfunction

  function automatic void release_reset(int which);
    case (which)
      0: begin
        core_rst_n = 1'b1;
        core_reset_released();
      end
      1: presetn = 1'b1;
      2, 3, 4, 5: begin
        rx_rst_n[which - 2] = 1'b1;
        rx_reset_released(which - 2);
      end
      default: begin
        tx_rst_n[which - 6] = 1'b1;
        tx_reset_released(which - 6);
      end
    endcase
  endfunction

  // ===========================================================================
  // Background traffic
  // ===========================================================================

  task automatic rx_feeder();
    while (traffic_on) begin
      for (int port = 0; port < 4; port++) begin
        if (rx_streams[port].queue.size() == 0) begin
          int length;
          length = random.range(background_rx_min, background_rx_max);
          send_rx(port, background_flows[port].frame_of_length(length,
                  random.chance(10) ? (FLAG_ACK | FLAG_PSH) : FLAG_ACK), -1, random.range(0, 3 * length / 16));
        end
      end
      #10.0;
    end
  endtask

  task automatic tx_feeder();
    while (traffic_on) begin
      if (core_rst_n === 1'b1) begin
        for (int port = 0; port < 4; port++) begin
          if (source.pending_for(port) == 0) begin
            bytes_t bytes;
            if (random.chance(15)) begin
              bytes = udp_datagram(background_tx[port], random.range(60, 600));
            end else begin
              bytes = tcp_datagram(background_tx[port], random.range(background_tx_min, background_tx_max));
            end
            send_datagram(port, bytes);
          end
        end
      end
      #10.0;
    end
  endtask

  // Writes and reads FLOW_TIMEOUT while resets come and go. A write cut by presetn leaves
  // either value; one in flight at a core reset must end with pslverr and leave the reset value.
  task automatic apb_feeder();
    bit        uncertain;
    bit [31:0] other;
    uncertain = 1'b0;
    other     = 32'h0;
    while (traffic_on) begin
      bit [31:0] value;
      bit [31:0] rdata;
      bit        error;
      bit        aborted;
      bit        write;
      int        resets_before;
      real       started;
      if (core_rst_n !== 1'b1 || presetn !== 1'b1 || apb_busy) begin
        @(posedge pclk);
        continue;
      end
      write = !uncertain && random.chance(50);
      value = 32'(random.range(8, 40));
      resets_before = core_resets;
      started = $realtime;
      apb_busy = 1'b1;
      u_apb.transfer(write, REG_FLOW_TIMEOUT, value, rdata, error, aborted);
      apb_busy = 1'b0;
      if (core_resets != resets_before) begin
        if (!aborted && error !== 1'b1) begin
          fail($sformatf("APB %s in flight at a core reset ended without pslverr", write ? "write" : "read"));
        end
        uncertain = 1'b0;
      end else if (aborted) begin
        if (write && presetn !== 1'b1) begin
          uncertain = 1'b1;
          other     = value;
        end else if (presetn === 1'b1) begin
          fail("APB access timed out");
        end
      end else if (error !== 1'b0 && started < core_release_time + 100.0 && rdata === 32'h0) begin
        refused_first_accesses++;
      end else if (error !== 1'b0) begin
        fail("APB access to FLOW_TIMEOUT gave pslverr outside a core reset");
      end else if (write) begin
        register_value[REG_FLOW_TIMEOUT] = value;
      end else if (uncertain) begin
        if (rdata !== register_value[REG_FLOW_TIMEOUT] && rdata !== other) begin
          fail($sformatf("FLOW_TIMEOUT reads %0d after a cut write, expected %0d or %0d", rdata,
                         register_value[REG_FLOW_TIMEOUT], other));
        end
        register_value[REG_FLOW_TIMEOUT] = rdata;
        uncertain = 1'b0;
      end else if (rdata !== register_value[REG_FLOW_TIMEOUT]) begin
        fail($sformatf("FLOW_TIMEOUT reads %0d, expected %0d", rdata, register_value[REG_FLOW_TIMEOUT]));
      end
      repeat (random.range(0, 3)) @(posedge pclk);
    end
  endtask

  task automatic start_background(int rx_min, int rx_max, int tx_min, int tx_max);
    background_rx_min = rx_min;
    background_rx_max = rx_max;
    background_tx_min = tx_min;
    background_tx_max = tx_max;
    for (int port = 0; port < 4; port++) begin
      background_flows[port] = new(port, 100 + port, random);
      release_flows[port]    = new(port, 110 + port, random);
      background_tx[port] = default_fields();
      background_tx[port].saddr = random.next();
      background_tx[port].daddr = random.next();
      background_tx[port].seq   = random.next();
      background_tx[port].sport = 16'(random.range(1024, 65000));
    end
    // One merging flow per port hoards pages until page pressure, so drops are expected
    rx_checker.drops_allowed = 1'b1;
    traffic_on = 1'b1;
    fork
      rx_feeder();
      tx_feeder();
      apb_feeder();
    join_none
  endtask

  // Flushes every resident background flow with a FIN frame, then waits for everything
  task automatic stop_background(real limit_ns);
    traffic_on = 1'b0;
    #20.0;
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_write(REG_FLOW_TIMEOUT, 32'd0);
    for (int port = 0; port < 4; port++) begin
      send_rx(port, background_flows[port].next_frame(8, FLAG_ACK | FLAG_FIN));
      send_rx(port, release_flows[port].next_frame(8, FLAG_ACK | FLAG_FIN));
    end
    wait_drained(limit_ns, "background traffic");
  endtask

  // ===========================================================================
  // First access after a reset
  // ===========================================================================

  // A received frame that starts in the column after the release. It comes from a flow of its
  // own, because it overtakes the frames already queued.
  function automatic void frame_at_release(int port);
    frame_item frame;
    frame = release_flows[port].frame_of_length(120, FLAG_ACK);
    rx_streams[port].send_next(frame, 1'b1);
  endfunction

  // An s_axis datagram whose first beat is offered in the first cycle after the release
  function automatic void datagram_at_release(int port);
    bytes_t bytes;
    bytes = tcp_datagram(background_tx[port], random.range(200, 3000));
    send_datagram(port, bytes);
  endfunction

  // An APB read of ID whose setup phase is the first pclk cycle after the release. While the
  // crossing is still held in reset the access may end with pslverr and no effect; the next
  // one must then succeed.
  task automatic apb_read_at_release(string after);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    apb_busy = 1'b1;
    u_apb.transfer(1'b0, REG_ID, 32'h0, rdata, error, aborted);
    if (!aborted && error === 1'b1 && rdata === 32'h0) begin
      refused_first_accesses++;
      u_apb.transfer(1'b0, REG_ID, 32'h0, rdata, error, aborted);
    end
    apb_busy = 1'b0;
    if (aborted || error !== 1'b0 || rdata !== ID_VALUE) begin
      fail($sformatf("first APB read after %s: aborted %0d pslverr %0d data %08x", after, aborted, error, rdata));
    end
  endtask

  // Pulse one reset at an arbitrary instant and make the first access of its kind at once
  task automatic pulse_reset(int which, real length_ns);
    #(real'(random.range(1, 997)) / 1000.0);
    if (which == 1 || which == 0) begin
      // The APB feeder must not hold the bus across the release, so that the first access is the bench's
      while (apb_busy && which == 0) begin
        #0.25;
      end
    end
    assert_reset(which);
    #(length_ns);
    release_reset(which);
    first_access(which);
  endtask

  task automatic first_access(int which);
    case (which)
      0: begin
        datagram_at_release(random.range(0, 3));
        frame_at_release(random.range(0, 3));
        apb_read_at_release("core_rst_n");
      end
      1: apb_read_at_release("presetn");
      2, 3, 4, 5: frame_at_release(which - 2);
      default: datagram_at_release(which - 6);
    endcase
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic test_workload();
    tcp_flow        flows[4][2];
    packet_fields_t fields[4];
    real            start;
    real            window;
    real            lowest;
    int             rx_frames;
    string          line;

    window    = 3000.0;
    rx_frames = 34;
    rx_checker.drops_allowed = 1'b1;
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < 2; flow++) begin
        flows[port][flow] = new(port, flow, random);
      end
      fields[port] = default_fields();
      fields[port].saddr = random.next();
      fields[port].daddr = random.next();
      fields[port].seq   = random.next();
      fields[port].sport = 16'(random.range(1024, 65000));
    end

    // Both directions start together
    for (int index = 0; index < rx_frames; index++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, flows[port][index % 2].next_frame(1460, FLAG_ACK));
      end
    end
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < 2; flow++) begin
        send_rx(port, flows[port][flow].next_frame(1460, FLAG_ACK | FLAG_FIN));
      end
    end
    for (int port = 0; port < 4; port++) begin
      bytes_t bytes;
      bytes = tcp_datagram(fields[port], 65495);
      send_datagram(port, bytes);
    end
    start = $realtime;
    rx_checker.window_start = start + 800.0;
    rx_checker.window_end   = start + 800.0 + window;
    for (int port = 0; port < 4; port++) begin
      tx_checkers[port].window_start = start + 800.0;
      tx_checkers[port].window_end   = start + 800.0 + window;
    end

    while (!rx_idle()) begin
      #50.0;
    end
    wait_drained(6000.0, "workload");

    lowest = 1.0e9;
    line   = "";
    for (int port = 0; port < 4; port++) begin
      real receive;
      real transmit;
      receive  = rx_checker.window_bytes[port] * 8.0 / window;
      transmit = real'(tx_checkers[port].window_bytes) * 8.0 / window;
      line = {line, $sformatf(" p%0d rx %0.2f tx %0.2f", port, receive, transmit)};
      lowest = (receive < lowest) ? receive : lowest;
      lowest = (transmit < lowest) ? transmit : lowest;
    end
    $display("workload Gb/s over %0.0f ns:%s", window, line);
    $display("s_axis: %0d beats taken, longest wait for tready %0d cycles", u_source.beats_accepted,
             u_source.longest_wait);
    $display("merged datagrams %0d carrying %0d frames, %0.2f frames per merged datagram, largest %0d; %0.2f frames per datagram overall",
             rx_checker.merged_datagrams, rx_checker.merged_frames,
             real'(rx_checker.merged_frames) / real'((rx_checker.merged_datagrams > 0) ? rx_checker.merged_datagrams : 1),
             rx_checker.max_merged,
             real'(rx_checker.frames_in_datagrams) / real'((rx_checker.datagrams > 0) ? rx_checker.datagrams : 1));
    void'(rx_checker.finish());
    $display("frames dropped for want of a page: %0d %0d %0d %0d", rx_checker.dropped[0],
             rx_checker.dropped[1], rx_checker.dropped[2], rx_checker.dropped[3]);
    $display("FIGURE port_gbps_min %0.2f", lowest);
    if (lowest < PORT_GBPS_LIMIT) begin
      fail($sformatf("port_gbps_min %0.2f is below the limit of %0.1f", lowest, PORT_GBPS_LIMIT));
    end
    check_datagram_counters();
    check_no_page_counters();
  endtask

  // ===========================================================================
  // Run: min_frames
  // ===========================================================================

  task automatic test_min_frames();
    tcp_flow flows[4][4];
    tcp_flow short_flows[4][2];
    int      count;
    int      before_drops;

    // Minimum frames with m_axis held off for 1 us, so pages run out and frames are dropped
    rx_checker.drops_allowed = 1'b1;
    u_sink.hold_low = 1'b1;
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < 4; flow++) begin
        flows[port][flow] = new(port, flow, random);
      end
    end
    count = 230;
    for (int index = 0; index < count; index++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, flows[port][index % 4].frame_of_length(60, FLAG_ACK));
      end
    end
    #1000.0;
    u_sink.hold_low = 1'b0;
    while (!rx_idle()) begin
      #20.0;
    end
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < 4; flow++) begin
        send_rx(port, flows[port][flow].frame_of_length(60, FLAG_ACK | FLAG_FIN));
      end
    end
    wait_drained(5000.0, "minimum frames after the m_axis stall");
    void'(rx_checker.finish());
    $display("minimum frames: dropped per port %0d %0d %0d %0d, delivered %0d %0d %0d %0d",
             rx_checker.dropped[0], rx_checker.dropped[1], rx_checker.dropped[2], rx_checker.dropped[3],
             rx_checker.delivered_frames[0], rx_checker.delivered_frames[1],
             rx_checker.delivered_frames[2], rx_checker.delivered_frames[3]);
    if (rx_checker.dropped[0] + rx_checker.dropped[1] + rx_checker.dropped[2] + rx_checker.dropped[3] == 0) begin
      fail("no frame was dropped while m_axis was held off for 1 us");
    end
    check_no_page_counters();
    check_receive_counters(1'b1);
    apb_expect(REG_PAGES_FREE, 32'(TOTAL_PAGES), "PAGES_FREE after the stall");

    // Frames of 65 to 72 bytes at line rate with the reader free. Merging flows hold pages until
    // page pressure flushes them, so drops may occur and must be counted exactly.
    before_drops = rx_checker.dropped[0] + rx_checker.dropped[1] + rx_checker.dropped[2] + rx_checker.dropped[3];
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < 2; flow++) begin
        short_flows[port][flow] = new(port, 10 + flow, random);
      end
    end
    for (int index = 0; index < 80; index++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, short_flows[port][index % 2].frame_of_length(65 + (index + port) % 8, FLAG_ACK));
      end
    end
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < 2; flow++) begin
        send_rx(port, short_flows[port][flow].frame_of_length(72, FLAG_ACK | FLAG_FIN));
      end
    end
    wait_drained(5000.0, "65 to 72-byte frames");
    void'(rx_checker.finish());
    $display("65 to 72-byte frames: %0d of 648 dropped for want of a page",
             rx_checker.dropped[0] + rx_checker.dropped[1] + rx_checker.dropped[2] + rx_checker.dropped[3] - before_drops);
    check_no_page_counters();
    check_datagram_counters();

    // Two-page frames on all ports with m_axis held off. The reserve keeps a second page for
    // every frame that has started, so frames are dropped whole and none ends in error.
    before_drops = rx_checker.dropped[0] + rx_checker.dropped[1] + rx_checker.dropped[2] + rx_checker.dropped[3];
    u_sink.hold_low = 1'b1;
    for (int index = 0; index < 7; index++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, flows[port][index % 4].frame_of_length(4096 - 8 * port - index, FLAG_ACK));
      end
    end
    #2000.0;
    u_sink.hold_low = 1'b0;
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < 4; flow++) begin
        send_rx(port, flows[port][flow].frame_of_length(60, FLAG_ACK | FLAG_FIN));
      end
    end
    wait_drained(5000.0, "two-page frames after the m_axis stall");
    void'(rx_checker.finish());
    $display("two-page frames: %0d of 28 dropped for want of a page",
             rx_checker.dropped[0] + rx_checker.dropped[1] + rx_checker.dropped[2] + rx_checker.dropped[3] - before_drops);
    check_no_page_counters();
    check_receive_counters(1'b1);
    check_datagram_counters();

    release_pairs();
    check_receive_counters(1'b1);
  endtask

  // ===========================================================================
  // Run: min_frames, pages released together
  // ===========================================================================

  // A trial starts with every port on a full page that holds no frame. With m_axis held, a
  // frame on port 0 fills one page, or two, and the reader stalls in its first page. Ports 1
  // to 3 hold their 3 pages, so the pool has TOTAL_PAGES - 4 or - 5 free pages, and PAGES_FREE
  // counts the 3 empty ones too. Every fill frame starts on a new page and the first on ports
  // 1 to 3 returns its port's empty page, so 24 or 23 fill frames leave RESERVE_PAGES - 1
  // free. Port 0's last fill frame goes alone, so that it is judged with RESERVE_PAGES free and
  // every other port between frames. A port's last fill frame ends in the middle of its page,
  // so the minimum frames after it need no page. Their starts are refused until the reader
  // leaves pair 31 of the held frame. No frame is written before then, so that read and the
  // page it returns fall in the same cycle in both trials, and both must refuse the same
  // frames.
  localparam int  PAGE_PAIRS         = 32;
  localparam int  RESERVE_PAGES      = 8;
  localparam int  HELD_ONE_LENGTH    = 2040;
  localparam int  HELD_TWO_LENGTH    = 4082;
  localparam int  FILL_PAGE_FRAME    = 2056;
  localparam int  FILL_HALF_FRAME    = 1032;
  localparam int  FILL_FRAMES        = 6;
  localparam int  RELEASE_STREAM     = 8;
  localparam int  RELEASE_DELAYS     = 4;
  localparam real RELEASE_SETTLE_NS  = 40.0;

  // Lane and core clocks meet at the same phase every 32 ns
  localparam real RELEASE_ALIGN_NS   = 25.0 * LANE_PERIOD_NS;

  // Pairs in use in each port's page, PAGE_PAIRS when the page is full or the port has none
  int             release_used [4];

  function automatic frame_item padded_frame(frame_item frame, int length);
    while (frame.data.size() < length) begin
      frame.data.push_back(8'h00);
    end
    return frame;
  endfunction

  function automatic frame_item release_udp_frame(int trial, int index, int net_length);
    packet_fields_t fields;
    fields = default_fields();
    fields.saddr = {8'd10, 8'd70, 8'(trial), 8'(index)};
    fields.daddr = {8'd10, 8'd71, 8'd0, 8'(index)};
    fields.sport = 16'(5000 + index);
    fields.ip_id = 16'(64 * trial + index);
    return frame_from_net(ETHERTYPE_IPV4, build_udp_packet(fields, make_payload({8'(trial), 24'(index)},
                                                                                net_length - 28)));
  endfunction

  // A frame of whole pairs, its packet read to the last byte
  function automatic frame_item pairs_frame(int trial, int index, int pairs);
    return release_udp_frame(trial, index, 64 * pairs - 6);
  endfunction

  function automatic int frame_pairs(frame_item frame);
    return (frame.data.size() - 8 + 63) / 64;
  endfunction

  // A frame starts at the next pair of its port's page, or on a new page when the page is full
  function automatic int used_after(int used, int pairs);
    return (used % PAGE_PAIRS + pairs - 1) % PAGE_PAIRS + 1;
  endfunction

  function automatic void track_used(frame_item frames [$]);
    foreach (frames[i]) begin
      if (frames[i].delivered) begin
        release_used[frames[i].port] = used_after(release_used[frames[i].port], frame_pairs(frames[i]));
      end
    end
  endfunction

  task automatic release_settle();
    while (!rx_idle()) begin
      #10.0;
    end
    #(RELEASE_SETTLE_NS);
  endtask

  task automatic release_drain(string what);
    real deadline;
    deadline = $realtime + 3000.0;
    while ((!rx_idle() || rx_checker.waiting_count() > 0) && $realtime < deadline) begin
      #20.0;
    end
    if (rx_checker.waiting_count() > 0) begin
      fail($sformatf("%s: %0d frames never delivered", what, rx_checker.waiting_count()));
    end
  endtask

  // With the reader stalled, a frame of 33 - middle pairs takes a new page exactly when
  // middle or more pairs of its port's page are in use, and PAGES_FREE then falls by one.
  // Five such frames halve the range of the pairs in use from 1..32 to one value.
  task automatic search_used(int port, int trial, ref frame_item sent [$], output bit found);
    bit [31:0] free_before;
    bit [31:0] free_after;
    int        low;
    int        high;
    frame_item frame;

    found = 1'b0;
    low   = 1;
    high  = PAGE_PAIRS;
    apb_value(REG_PAGES_FREE, free_before);
    for (int step = 0; step < 5; step++) begin
      int middle;
      int pairs;
      middle = (low + high + 1) / 2;
      pairs  = PAGE_PAIRS + 1 - middle;
      frame  = pairs_frame(trial, 16 * port + step, pairs);
      send_rx(port, frame);
      sent.push_back(frame);
      release_settle();
      apb_value(REG_PAGES_FREE, free_after);
      if (free_after == free_before - 1) begin
        low  = middle + pairs - PAGE_PAIRS;
        high = high + pairs - PAGE_PAIRS;
      end else if (free_after == free_before) begin
        high = middle - 1 + pairs;
        low  = low + pairs;
      end else begin
        fail($sformatf("page search on port %0d: PAGES_FREE went from %0d to %0d after a frame of %0d pairs",
                       port, free_before, free_after, pairs));
        return;
      end
      free_before = free_after;
    end
    release_used[port] = low;
    found = 1'b1;
  endtask

  // Two rounds of two ports, each behind a held frame on port 0. That frame is a page long, so
  // it leaves port 0's pairs in use as they were. A first minimum frame on ports 1 to 3 puts a
  // frame into the port's page, so that only new pages change PAGES_FREE after it.
  task automatic release_search(output bit found);
    frame_item sent [$];
    frame_item frame;
    bit [31:0] free_before;
    bit        port_found;
    int        rounds [2][2];

    rounds = '{'{1, 2}, '{3, 0}};
    found  = 1'b1;
    for (int round = 0; round < 2; round++) begin
      u_sink.hold_low = 1'b1;
      frame = pairs_frame(100 + round, 15, PAGE_PAIRS);
      send_rx(0, frame);
      sent.push_back(frame);
      release_settle();
      for (int index = 0; index < 2; index++) begin
        int port;
        port = rounds[round][index];
        if (port != 0) begin
          apb_value(REG_PAGES_FREE, free_before);
          frame = release_udp_frame(100 + round, 16 * port + 8, 46);
          send_rx(port, frame);
          sent.push_back(frame);
          release_settle();
          apb_expect(REG_PAGES_FREE, free_before - 1, $sformatf("PAGES_FREE after the first frame on port %0d", port));
        end
        search_used(port, 100 + round, sent, port_found);
        found &= port_found;
      end
      u_sink.hold_low = 1'b0;
      release_drain("page search");
    end
    foreach (sent[i]) begin
      if (!sent[i].delivered) begin
        fail($sformatf("page search: frame %0d of port %0d refused", sent[i].id, sent[i].port));
        found = 1'b0;
      end
    end
  endtask

  task automatic release_trial(bit two_pages, int delay, int trial, output bit [31:0] refused [4]);
    frame_item sent   [$];
    frame_item fill   [$];
    frame_item extra  [$];
    frame_item stream [4][RELEASE_STREAM];
    frame_item frame;
    int        held_pages;
    int        fill_count [4];
    int        accepted;
    int        allowed_below;
    real       start;

    // Every port on a full page, read out
    for (int port = 0; port < 4; port++) begin
      if (release_used[port] != PAGE_PAIRS) begin
        frame = padded_frame(release_udp_frame(trial, 48 + port, 46), 64 * (PAGE_PAIRS - release_used[port]) + 8);
        send_rx(port, frame);
        sent.push_back(frame);
      end
    end
    release_drain($sformatf("release trial %0d, full pages", trial));

    // Held frame on port 0
    held_pages = two_pages ? 2 : 1;
    u_sink.hold_low = 1'b1;
    frame = release_udp_frame(trial, 0, two_pages ? HELD_TWO_LENGTH : HELD_ONE_LENGTH);
    send_rx(0, frame);
    sent.push_back(frame);
    release_settle();
    apb_expect(REG_PAGES_FREE, 32'(TOTAL_PAGES - held_pages),
               $sformatf("PAGES_FREE with the held frame in release trial %0d", trial));

    // Fill to the reserve, port 0's last frame alone
    fill_count[0] = TOTAL_PAGES - 3 - held_pages - (RESERVE_PAGES - 1) - 3 * (FILL_FRAMES - 1);
    for (int port = 1; port < 4; port++) begin
      fill_count[port] = FILL_FRAMES;
    end
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < fill_count[port]; index++) begin
        bit last;
        last  = index == fill_count[port] - 1;
        frame = padded_frame(release_udp_frame(trial, 1 + 8 * port + index, 46),
                             last ? FILL_HALF_FRAME : FILL_PAGE_FRAME);
        fill.push_back(frame);
        if (port != 0 || !last) begin
          send_rx(port, frame);
        end
      end
    end
    release_settle();
    send_rx(0, fill[fill_count[0] - 1]);
    release_settle();

    // Starts below the reserve, which need no page
    for (int port = 1; port < 3; port++) begin
      frame = release_udp_frame(trial, 40 + port, 46);
      send_rx(port, frame);
      extra.push_back(frame);
      release_settle();
    end
    apb_expect(REG_PAGES_FREE, 32'(RESERVE_PAGES - 1),
               $sformatf("PAGES_FREE with m_axis held in release trial %0d", trial));

    // Minimum frames a column apart on the ports, m_axis let go after the delay
    start = ($floor($realtime / RELEASE_ALIGN_NS) + 2.0) * RELEASE_ALIGN_NS;
    #(start - $realtime);
    for (int index = 0; index < RELEASE_STREAM; index++) begin
      for (int port = 0; port < 4; port++) begin
        stream[port][index] = release_udp_frame(trial, 64 + 4 * index + port, 46);
        send_rx(port, stream[port][index], -1, (index == 0) ? port : 0);
      end
    end
    #(real'(delay) * core_period);
    u_sink.hold_low = 1'b0;
    release_drain($sformatf("release trial %0d", trial));

    // Fill and reserve
    accepted = 0;
    foreach (fill[i]) begin
      accepted += fill[i].delivered ? 1 : 0;
    end
    allowed_below = 0;
    foreach (extra[i]) begin
      allowed_below += extra[i].delivered ? 1 : 0;
    end
    if (accepted != fill.size() || allowed_below != 0) begin
      fail($sformatf("release trial %0d: %0d of %0d fill frames accepted, and %0d of %0d starts below the reserve",
                     trial, accepted, fill.size(), allowed_below, extra.size()));
    end

    // Once the page is back every start is allowed, so the refused frames of a port come first
    for (int port = 0; port < 4; port++) begin
      refused[port] = '0;
      for (int index = 0; index < RELEASE_STREAM; index++) begin
        refused[port][index] = !stream[port][index].delivered;
      end
      if ((refused[port] & (refused[port] + 32'd1)) != 32'd0) begin
        fail($sformatf("release trial %0d: port %0d refused stream frames %b, some after an accepted one",
                       trial, port, refused[port][RELEASE_STREAM-1:0]));
      end
    end

    // Pairs in use for the next trial
    foreach (fill[i]) begin
      sent.push_back(fill[i]);
    end
    foreach (extra[i]) begin
      sent.push_back(extra[i]);
    end
    for (int index = 0; index < RELEASE_STREAM; index++) begin
      for (int port = 0; port < 4; port++) begin
        sent.push_back(stream[port][index]);
      end
    end
    track_used(sent);
  endtask

  // The delays move the read across a gap between starts, so that some start falls in the
  // cycle after it
  task automatic release_pairs();
    bit [31:0] one_page  [4];
    bit [31:0] two_pages [4];
    bit        found;
    real       cycles;

    cycles = RELEASE_ALIGN_NS / core_period;
    if (cycles - $floor(cycles) > 1.0e-6 && $ceil(cycles) - cycles > 1.0e-6) begin
      fail($sformatf("release pairs need a core period that divides %0.1f ns, not %0.4f ns", RELEASE_ALIGN_NS,
                     core_period));
      return;
    end
    rx_checker.drops_allowed = 1'b1;
    apb_expect(REG_PAGES_FREE, 32'(TOTAL_PAGES), "PAGES_FREE before the release pairs");
    release_search(found);
    if (!found) begin
      return;
    end
    $display("release pairs: pairs in use %0d/%0d/%0d/%0d", release_used[0], release_used[1], release_used[2],
             release_used[3]);
    for (int delay = 0; delay < RELEASE_DELAYS; delay++) begin
      string counts;
      int    total;
      release_trial(1'b0, delay, 2 * delay, one_page);
      release_trial(1'b1, delay, 2 * delay + 1, two_pages);
      counts = $sformatf("refused %0d/%0d/%0d/%0d with one held page, %0d/%0d/%0d/%0d with two",
                         $countones(one_page[0]), $countones(one_page[1]), $countones(one_page[2]),
                         $countones(one_page[3]), $countones(two_pages[0]), $countones(two_pages[1]),
                         $countones(two_pages[2]), $countones(two_pages[3]));
      $display("release pairs, delay %0d: %s", delay, counts);
      total = 0;
      for (int port = 0; port < 4; port++) begin
        total += $countones(one_page[port]);
      end
      if (total == 0) begin
        fail($sformatf("release pairs, delay %0d: no start was refused before the read", delay));
      end
      if (one_page != two_pages) begin
        fail($sformatf("release pairs, delay %0d: %s", delay, counts));
      end
    end
    apb_expect(REG_PAGES_FREE, 32'(TOTAL_PAGES), "PAGES_FREE after the release pairs");
    check_no_page_counters();
    check_datagram_counters();
  endtask

  // ===========================================================================
  // Run: errors
  // ===========================================================================

  // Receive cases: one line per frame, "port kind payload detail"
  task automatic receive_cases(string path);
    int      file;
    string   line;
    tcp_flow flows[4];
    int      cases;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    for (int port = 0; port < 4; port++) begin
      flows[port] = new(port, 50 + port, random);
    end
    cases = 0;
    while ($fgets(line, file) > 0) begin
      int             port;
      string          kind;
      int             payload;
      int             detail;
      int             error_at;
      frame_item      frame;
      packet_fields_t fields;
      bytes_t         body;
      bytes_t         net;
      string          words[$];
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      split_words(line, words);
      if (words.size() == 4) begin
        port    = words[0].atoi();
        kind    = words[1];
        payload = words[2].atoi();
        detail  = words[3].atoi();
      end
      if (words.size() != 4 || port < 0 || port > 3) begin
        fail($sformatf("%s: cannot parse '%s'", path, line));
        continue;
      end
      error_at = -1;
      frame    = null;
      fields   = flows[port].fields;
      case (kind)
        "flow":         frame = flows[port].next_frame(payload, FLAG_ACK);
        "flags":        frame = flows[port].next_frame(payload, 8'(detail));
        "gap": begin
          flows[port].fields.seq += 32'(detail);
          frame = flows[port].next_frame(payload, FLAG_ACK);
        end
        "bad_ip_csum": begin
          frame = flows[port].next_frame(payload, FLAG_ACK);
          frame.data[24] = frame.data[24] ^ 8'h5A;
        end
        "bad_tcp_csum": begin
          frame = flows[port].next_frame(payload, FLAG_ACK);
          frame.data[50] = frame.data[50] ^ 8'h33;
        end
        "lane_error": begin
          frame = flows[port].next_frame(payload, FLAG_ACK);
          error_at = detail;
        end
        "length":       frame = flows[port].frame_of_length(detail, FLAG_ACK);
        "ecn": begin
          flows[port].fields.tos = 8'(detail);
          frame = flows[port].next_frame(payload, FLAG_ACK);
          flows[port].fields.tos = 8'h00;
        end
        "ip_options": begin
          flows[port].fields.ip_option_words = detail;
          frame = flows[port].next_frame(payload, FLAG_ACK);
          flows[port].fields.ip_option_words = 0;
        end
        "tcp_options": begin
          flows[port].fields.tcp_options = detail;
          frame = flows[port].next_frame(payload, FLAG_ACK);
        end
        "udp": begin
          body = make_payload(32'(cases), payload);
          net = build_udp_packet(fields, body);
          if (detail != 0) begin
            net[10] = net[10] ^ 8'hC3;
          end
          frame = frame_from_net(ETHERTYPE_IPV4, net);
        end
        "fragment": begin
          fields.more_fragments  = (detail == 0);
          fields.fragment_offset = 13'(detail);
          fields.tcp_flags       = FLAG_ACK;
          body = make_payload(32'(cases), payload);
          net = build_tcp_packet(fields, body);
          frame = frame_from_net(ETHERTYPE_IPV4, net);
        end
        "ethertype": begin
          body = make_payload(32'(cases), payload);
          frame = frame_from_net(16'(detail), body);
        end
        "vlan": begin
          fields.tcp_flags = FLAG_ACK;
          body = make_payload(32'(cases), payload);
          net = build_tcp_packet(fields, body);
          net.push_front(8'h00);
          net.push_front(8'h08);
          net.push_front(8'h64);
          net.push_front(8'h00);
          frame = frame_from_net(16'h8100, net);
        end
        "total_length": begin
          fields.tcp_flags = FLAG_ACK;
          body = make_payload(32'(cases), payload);
          net = build_tcp_packet(fields, body);
          put16(net, 2, get16(net, 2) + 16'(detail));
          put16(net, 10, ip_header_checksum(net, 0));
          frame = frame_from_net(ETHERTYPE_IPV4, net);
        end
        "version": begin
          fields.tcp_flags = FLAG_ACK;
          body = make_payload(32'(cases), payload);
          net = build_tcp_packet(fields, body);
          net[0] = {4'(detail), net[0][3:0]};
          frame = frame_from_net(ETHERTYPE_IPV4, net);
        end
        default: fail($sformatf("%s: unknown kind '%s'", path, kind));
      endcase
      if (frame != null) begin
        send_rx(port, frame, error_at);
        cases++;
      end
    end
    $fclose(file);
    if (cases == 0) begin
      fail($sformatf("%s holds no case", path));
    end

    // Runs of short frames can bring the pool down to page pressure, where a frame of a flow that
    // is not resident leaves alone. The last frame of each flow, which must stay for the timeout,
    // waits until the cases have left the lanes and their pages have come back.
    while (!rx_idle()) begin
      #10.0;
    end
    #800.0;
    for (int port = 0; port < 4; port++) begin
      send_rx(port, flows[port].next_frame(20, FLAG_ACK));
    end
    $display("receive cases: %0d frames from %s", cases, path);
  endtask

  // Whitespace-separated words of a case line
  function automatic void split_words(string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line.getc(i);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  // Transmit cases: "config port mtu mss", "tcp port payload ip_option_words tcp_options flags",
  // "udp port total_length", "fragment port total_length more", "raw port ethertype length"
  task automatic transmit_cases(string path);
    int             file;
    string          line;
    packet_fields_t fields[4];
    int             cases;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    for (int port = 0; port < 4; port++) begin
      fields[port] = default_fields();
      fields[port].saddr = random.next();
      fields[port].seq   = random.next();
      fields[port].sport = 16'(2000 + port);
    end
    cases = 0;
    while ($fgets(line, file) > 0) begin
      string  command;
      int     port;
      int     a;
      int     b;
      int     c;
      int     d;
      int     count;
      string  words[$];
      bytes_t bytes;
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      split_words(line, words);
      count = words.size();
      command = (count > 0) ? words[0] : "";
      port = (count > 1) ? words[1].atoi() : -1;
      a = (count > 2) ? words[2].atoi() : 0;
      b = (count > 3) ? words[3].atoi() : 0;
      c = (count > 4) ? words[4].atoi() : 0;
      d = (count > 5) ? words[5].atoi() : 0;
      if (count < 3 || port < 0 || port > 3) begin
        fail($sformatf("%s: cannot parse '%s'", path, line));
        continue;
      end
      case (command)
        "config": begin
          // Datagrams already queued keep the settings they were modelled with
          while (source.pending_for(port) > 0 || tx_checkers[port].expected.size() > 0) begin
            #20.0;
          end
          apb_write(port_register(port, PORT_MTU), 32'(a));
          apb_write(port_register(port, PORT_MSS), 32'(b));
        end
        "tcp": begin
          fields[port].ip_option_words = b;
          fields[port].tcp_options     = c;
          fields[port].tcp_flags       = 8'(d);
          bytes = tcp_datagram(fields[port], a);
          send_datagram(port, bytes);
          cases++;
        end
        "udp": begin
          bytes = udp_datagram(fields[port], a);
          send_datagram(port, bytes);
          cases++;
        end
        "fragment": begin
          packet_fields_t fragment;
          bytes_t         body;
          bytes_t         net;
          fragment = fields[port];
          fragment.more_fragments  = (b != 0);
          fragment.fragment_offset = 13'(c);
          fragment.tcp_options     = TCP_OPTIONS_NONE;
          fragment.ip_option_words = 0;
          fragment.tcp_flags       = FLAG_ACK;
          body = make_payload(32'(cases), a - 40);
          net = build_tcp_packet(fragment, body);
          bytes = build_datagram(ETHERTYPE_IPV4, net);
          send_datagram(port, bytes);
          cases++;
        end
        "raw": begin
          bytes = raw_datagram(16'(a), b, 32'(cases));
          send_datagram(port, bytes);
          cases++;
        end
        default: fail($sformatf("%s: unknown command '%s'", path, command));
      endcase
    end
    $fclose(file);
    if (cases == 0) begin
      fail($sformatf("%s holds no case", path));
    end
    $display("transmit cases: %0d datagrams from %s", cases, path);
  endtask

  task automatic register_cases();
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(12'h003, ID_VALUE, "ID with paddr[1:0] set");
    apb_expect(REG_PAGES_FREE, 32'(TOTAL_PAGES), "PAGES_FREE after reset");
    apb_expect(REG_FLOW_TIMEOUT, 32'd8, "FLOW_TIMEOUT reset value");
    for (int port = 0; port < 4; port++) begin
      apb_expect(port_register(port, PORT_MTU), 32'd1500, "MTU reset value");
      apb_expect(port_register(port, PORT_MSS), 32'd1460, "MSS reset value");
    end

    // Unmapped addresses and read-only registers give pslverr and change nothing
    apb_expect(12'h02C, 32'h0, "unmapped");
    apb_expect(12'h0FC, 32'h0, "unmapped");
    apb_expect(12'h134, 32'h0, "unmapped");
    apb_expect(12'h200, 32'h0, "unmapped");
    apb_expect(12'hFFC, 32'h0, "unmapped");

    // Each of paddr[11:10] alone moves a mapped register out of the map
    apb_expect(12'h800, 32'h0, "unmapped");
    apb_expect(12'h404, 32'h0, "unmapped");
    apb_write(12'h904, 32'h0000BEEF);
    apb_write(12'h514, 32'h00000200);
    apb_write(12'h040, 32'hFFFFFFFF);
    apb_write(12'h1F8, 32'h12345678);
    apb_write(REG_ID, 32'h0);
    apb_write(REG_PAGES_FREE, 32'h5);
    apb_write(REG_M_DATAGRAMS, 32'h77);
    apb_write(port_register(2, PORT_RX_FRAMES), 32'h99);
    apb_write(port_register(3, PORT_STATUS), 32'h0);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_PAGES_FREE, 32'(TOTAL_PAGES), "PAGES_FREE after a write");
    apb_expect(REG_M_DATAGRAMS, 32'(u_sink.datagrams - m_datagram_base), "M_DATAGRAMS after a write");
    apb_expect(port_register(2, PORT_RX_FRAMES), 32'(rx_frames_base[2]), "RX_FRAMES after a write");

    // Stored widths and clamps
    apb_write(REG_FLOW_TIMEOUT, 32'hABCD1234);
    apb_write(port_register(0, PORT_DA_HI), 32'hFFFF0201);
    apb_write(port_register(1, PORT_MTU), 32'd5000);
    apb_write(port_register(2, PORT_MTU), 32'd10);
    apb_write(port_register(3, PORT_MTU), 32'h0000F5DC);
    apb_write(port_register(3, PORT_MSS), 32'h0000F5B4);
    check_registers();
    apb_write(REG_FLOW_TIMEOUT, 32'd8);
    for (int port = 0; port < 4; port++) begin
      apb_write(port_register(port, PORT_MTU), 32'd1500);
      apb_write(port_register(port, PORT_MSS), 32'd1460);
    end
  endtask

  // Time from the end of a frame on the lanes to the end of its datagram on m_axis, in core cycles
  task automatic frame_to_datagram(int port, frame_item frame, real limit_ns, output real cycles);
    int  count;
    real deadline;
    count    = u_sink.datagrams;
    deadline = $realtime + limit_ns;
    send_rx(port, frame);
    while (u_sink.datagrams == count && $realtime < deadline) begin
      @(posedge core_clk);
    end
    cycles = (u_sink.datagrams == count) ? 1.0e9 : ($realtime - frame.end_time) / core_period;
  endtask

  // A lone frame of a new flow leaves at its timeout: 7/8 to 8/8 of FLOW_TIMEOUT x 1,024 cycles
  // after the install, plus up to 64. The upper bound adds the latency of a FIN frame, which
  // leaves at once, and 32 cycles.
  task automatic timeout_timing(int timeout, int previous);
    tcp_flow   flow;
    real       latency;
    real       delay;
    real       earliest;
    real       latest;
    bit [31:0] flushes_before;
    bit [31:0] flushes_after;

    apb_write(REG_FLOW_TIMEOUT, 32'(timeout));
    #(128.0 * previous * core_period + 20.0);
    flow = new(1, 90 + timeout, random);
    frame_to_datagram(1, flow.frame_of_length(120, FLAG_ACK | FLAG_FIN), 2000.0, latency);
    apb_value(REG_FLUSH_TIMEOUT, flushes_before);

    flow = new(1, 95 + timeout, random);
    earliest = 896.0 * timeout;
    latest   = 1024.0 * timeout + 64.0 + latency + 32.0;
    frame_to_datagram(1, flow.frame_of_length(120, FLAG_ACK), latest + 500.0, delay);
    apb_value(REG_FLUSH_TIMEOUT, flushes_after);
    $display("FLOW_TIMEOUT %0d: datagram %0.0f cycles after the frame, allowed %0.0f to %0.0f (FIN frame %0.0f)",
             timeout, delay, earliest, latest, latency);
    if (delay < earliest || delay > latest) begin
      fail($sformatf("FLOW_TIMEOUT %0d: flow left %0.0f cycles after its frame, outside %0.0f to %0.0f",
                     timeout, delay, earliest, latest));
    end
    if (flushes_after != flushes_before + 32'd1) begin
      fail($sformatf("FLUSH_TIMEOUT went from %0d to %0d for one timed-out flow", flushes_before, flushes_after));
    end
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // At FLOW_TIMEOUT 1 two new flows wait for their timeout while m_axis is held low and 1,500-byte
  // datagrams fill every queue toward it. The first flow must still leave within 1,088 cycles of
  // its install, so that its next frame, some 1,200 cycles later, starts a datagram of its own.
  // The second flow's next frame, 300 cycles after its first, is merged. Twelve datagrams and the
  // three frames held make 15 pages, the most that keeps page pressure off until the late frame.
  task automatic timeout_reader_held();
    tcp_flow   late_flow;
    tcp_flow   merge_flow;
    frame_item late_first;
    frame_item late_next;
    frame_item late_fin;
    frame_item merge_first;
    frame_item merge_next;
    coalescer  model;
    bit [31:0] timeouts_before;
    bit [31:0] timeouts_held;
    real       late_spacing;
    real       merge_spacing;
    int        queued;

    queued = 12;
    void'($value$plusargs("held_datagrams=%d", queued));
    apb_expect(REG_FLOW_TIMEOUT, 32'd1, "FLOW_TIMEOUT");
    apb_value(REG_FLUSH_TIMEOUT, timeouts_before);
    u_sink.captured.delete();
    u_sink.capture  = 1'b1;
    u_sink.hold_low = 1'b1;

    late_flow   = new(0, 97, random);
    merge_flow  = new(1, 98, random);
    late_first  = late_flow.frame_of_length(120, FLAG_ACK);
    merge_first = merge_flow.frame_of_length(120, FLAG_ACK);
    send_rx(0, late_first);
    send_rx(1, merge_first);
    for (int index = 0; index < queued; index++) begin
      send_rx(2 + index % 2, release_udp_frame(100, index, 1500), -1, 4);
    end
    while (rx_streams[0].backlog() > 0 || rx_streams[1].backlog() > 0) begin
      #1.0;
    end

    // Next frame of the merging flow
    wait_until(merge_first.end_time + 290.0 * core_period);
    merge_next = merge_flow.frame_of_length(120, FLAG_ACK);
    send_rx(1, merge_next);

    // Both flows are past their bound here, with m_axis still held
    wait_until(late_first.end_time + 1140.0 * core_period);
    apb_value(REG_FLUSH_TIMEOUT, timeouts_held);
    late_next = late_flow.frame_of_length(120, FLAG_ACK);
    late_fin  = late_flow.frame_of_length(60, FLAG_ACK | FLAG_FIN);
    send_rx(0, late_next);
    send_rx(0, late_fin, -1, 20);
    while (!rx_idle()) begin
      #10.0;
    end
    #100.0;
    u_sink.hold_low = 1'b0;
    wait_drained(4000.0, "timeouts with m_axis held");

    // The late frame may leave on page pressure or on the FIN, with the same datagrams
    model = new();
    model.push(late_first, classify(late_first.data));
    model.push(merge_first, classify(merge_first.data));
    model.push(merge_next, classify(merge_next.data));
    model.drain("timeout");
    model.push(late_next, classify(late_next.data));
    model.push(late_fin, classify(late_fin.data));
    compare_captured(model, "timeouts with m_axis held");
    u_sink.capture = 1'b0;

    late_spacing  = (late_next.end_time - late_first.end_time) / core_period;
    merge_spacing = (merge_next.end_time - merge_first.end_time) / core_period;
    $display("timeouts with m_axis held: %0d datagrams queued, frames %0.0f and %0.0f cycles apart, FLUSH_TIMEOUT +%0d before the release",
             queued, late_spacing, merge_spacing, timeouts_held - timeouts_before);
    if (late_spacing < 1100.0 || late_spacing > 1300.0 || merge_spacing < 250.0 || merge_spacing > 400.0) begin
      fail($sformatf("timeouts with m_axis held: frames sent %0.0f and %0.0f cycles apart, not 1,100 to 1,300 and 250 to 400",
                     late_spacing, merge_spacing));
    end
    if (timeouts_held != timeouts_before + 32'd2) begin
      fail($sformatf("FLUSH_TIMEOUT rose by %0d with m_axis held, after both flows had passed their timeout",
                     timeouts_held - timeouts_before));
    end
    apb_expect(REG_FLUSH_TIMEOUT, timeouts_before + 32'd2, "FLUSH_TIMEOUT after the release");
  endtask

  task automatic test_errors();
    register_cases();
    configure_macs();
    fork
      receive_cases("tests/cases/rx_frame_cases.txt");
      transmit_cases("tests/cases/tx_segment_cases.txt");
    join
    while (!rx_idle()) begin
      #50.0;
    end

    // Flows still resident leave at their timeout; 0 acts as 1,024 cycles
    apb_write(REG_FLOW_TIMEOUT, 32'd0);
    wait_drained(6000.0, "error cases");
    begin
      bit [31:0] timeouts;
      apb_value(REG_FLUSH_TIMEOUT, timeouts);
      if (timeouts == 0) begin
        fail("no flow left at its timeout");
      end
    end
    check_receive_counters(1'b1);
    check_no_page_counters();
    check_transmit_counters();
    check_datagram_counters();
    for (int port = 0; port < 4; port++) begin
      check_aligned(port);
    end
    check_registers();

    // Timeout at two settings, the register reading 0 before
    timeout_timing(2, 1);
    timeout_timing(1, 2);
    timeout_reader_held();
    void'(rx_checker.finish());
    check_datagram_counters();
  endtask

  // ===========================================================================
  // Run: long_headers
  // ===========================================================================

  // TCP datagrams whose IP options pass 24 bytes, with headers of up to 80 bytes
  task automatic test_long_headers();
    configure_macs();
    transmit_cases("tests/cases/tx_long_header_cases.txt");
    wait_drained(6000.0, "long headers");
    check_transmit_counters();
  endtask

  // ===========================================================================
  // Run: review_merge
  // ===========================================================================

  // One flow merged to the 16 KB flush with two-page frames, and a timestamped flow with a gap, a
  // CE-marked frame, a PSH frame and a FIN. Neither timeout nor page pressure can act,
  // so the datagram sequence of each flow is exact.
  task automatic test_review_merge();
    tcp_flow      large_flow;
    tcp_flow      small_flow;
    tcp_flow      stalled[4];
    coalescer     model;
    frame_item    sent[$];
    frame_item    frame;

    model = new();
    large_flow = new(2, 1, random);
    small_flow = new(1, 2, random);
    small_flow.fields.tcp_options = TCP_OPTIONS_TIMESTAMP;
    u_sink.capture = 1'b1;

    // Transmit segments of every length modulo 32 run beside the receive cases
    fork
      begin
        configure_macs(1'b1);
        segment_lengths();
      end
    join_none

    for (int index = 0; index < 5; index++) begin
      frame = large_flow.frame_of_length(4096, FLAG_ACK);
      send_rx(2, frame);
      sent.push_back(frame);
    end
    frame = large_flow.next_frame(100, FLAG_ACK | FLAG_FIN);
    send_rx(2, frame);
    sent.push_back(frame);

    #200.0;
    for (int index = 0; index < 14; index++) begin
      case (index)
        3: small_flow.fields.seq += 32'd1000;
        6: small_flow.fields.tos = 8'h03;
        7: small_flow.fields.tos = 8'h00;
        default: ;
      endcase
      if (index == 10) begin
        frame = small_flow.next_frame(300 + 17 * index, FLAG_ACK | FLAG_PSH);
      end else if (index == 13) begin
        frame = small_flow.next_frame(300, FLAG_ACK | FLAG_FIN);
      end else begin
        frame = small_flow.next_frame(300 + 17 * index, FLAG_ACK);
      end
      send_rx(1, frame, -1, 20);
      sent.push_back(frame);
    end
    wait_drained(4000.0, "single-flow merges", 1'b1);

    foreach (sent[i]) begin
      model.push(sent[i], classify(sent[i].data));
    end
    compare_captured(model, "review_merge");
    apb_expect(REG_FLUSH_SIZE, 32'(model.flush_size), "FLUSH_SIZE");
    apb_expect(REG_FLUSH_GAP, 32'(model.flush_gap), "FLUSH_GAP");
    apb_expect(REG_FLUSH_NONMERGE, 32'(model.flush_nonmerge), "FLUSH_NONMERGE");
    apb_expect(REG_FLUSH_PRESSURE, 32'h0, "FLUSH_PRESSURE");
    apb_expect(REG_FLUSH_TIMEOUT, 32'h0, "FLUSH_TIMEOUT");
    check_datagram_counters();

    // The reader stops at random points of long merged datagrams and resumes on the same banks.
    // Pages may run out while m_axis is held, and a flow whose FIN was dropped then leaves at
    // its timeout.
    u_sink.capture = 1'b0;
    rx_checker.drops_allowed = 1'b1;
    apb_write(REG_FLOW_TIMEOUT, 32'd0);
    u_sink.ready_percent = 30;
    for (int port = 0; port < 4; port++) begin
      stalled[port] = new(port, 20 + port, random);
    end
    for (int index = 0; index < 6; index++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, stalled[port].next_frame(port == 0 ? 1460 : 200 + 61 * index + port, FLAG_ACK));
      end
    end
    #400.0;
    u_sink.hold_low = 1'b1;
    #300.0;
    u_sink.hold_low = 1'b0;
    for (int port = 0; port < 4; port++) begin
      send_rx(port, stalled[port].next_frame(33, FLAG_ACK | FLAG_FIN));
    end
    wait_drained(8000.0, "m_axis stalls and segment lengths");
    u_sink.ready_percent = 100;
    check_transmit_counters();
    void'(rx_checker.finish());
    check_no_page_counters();
    check_datagram_counters();
    check_receive_counters(1'b1);
  endtask

  // Datagrams captured at m_axis, per flow, against the coalescing model
  function automatic void compare_captured(coalescer model, string what);
    frame_item expected[bit [96:0]][$];
    frame_item actual[bit [96:0]][$];
    foreach (model.out[i]) begin
      frame_item item;
      bytes_t    bytes;
      bit [96:0] key;
      bytes = output_bytes(model.out[i]);
      item  = new(bytes);
      key   = {1'b0, model.out[i].infos[0].key};
      expected[key].push_back(item);
    end
    foreach (u_sink.captured[i]) begin
      bytes_t    frame_like;
      rx_info_t  info;
      frame_like = {};
      for (int j = 0; j < 12; j++) begin
        frame_like.push_back(8'h00);
      end
      append_range(frame_like, u_sink.captured[i].data, 0, 2);
      append_range(frame_like, u_sink.captured[i].data, 4, u_sink.captured[i].data.size() - 4);
      info = classify(frame_like);
      actual[{!info.tcp, info.key}].push_back(u_sink.captured[i]);
    end
    foreach (expected[key]) begin
      if (!actual.exists(key) || actual[key].size() != expected[key].size()) begin
        fail($sformatf("%s: flow %024x gave %0d datagrams, the model %0d", what, key[95:0],
                       actual.exists(key) ? actual[key].size() : 0, expected[key].size()));
        continue;
      end
      foreach (expected[key][i]) begin
        int difference;
        difference = compare_datagram(actual[key][i].data, expected[key][i].data, 40);
        if (difference >= 0) begin
          fail($sformatf("%s: datagram %0d of flow %024x differs from the model at byte %0d (%0d vs %0d bytes)",
                         what, i, key[95:0], difference, actual[key][i].data.size(),
                         expected[key][i].data.size()));
        end
      end
    end
    $display("%s: %0d datagrams compared in order with the model", what, model.out.size());
  endfunction

  // ===========================================================================
  // Run: review_pipeline
  // ===========================================================================

  // One flow over all four ports, port p starting stagger*p columns late, so that its
  // descriptors meet the header pipeline 1 to 5 cycles apart
  task automatic same_flow_spacing(int stagger);
    tcp_flow   flow;
    frame_item lists[4][$];
    int        start[4][8];
    int        taken[4];
    flow = new(0, 300 + stagger, random);
    for (int port = 0; port < 4; port++) begin
      taken[port] = 0;
      for (int index = 0; index < 8; index++) begin
        start[port][index] = 5 * index + stagger * port;
      end
    end

    // Sequence numbers follow the order in which the frames end on the lanes
    for (int step = 0; step < 32; step++) begin
      int best;
      best = -1;
      for (int port = 0; port < 4; port++) begin
        if (taken[port] < 8 && (best < 0 || start[port][taken[port]] < start[best][taken[best]])) begin
          best = port;
        end
      end
      lists[best].push_back(flow.frame_of_length(60, FLAG_ACK));
      taken[best]++;
    end
    for (int port = 0; port < 4; port++) begin
      foreach (lists[port][index]) begin
        send_rx(port, lists[port][index], -1, (index == 0) ? stagger * port : 0);
      end
    end
    while (!rx_idle()) begin
      #10.0;
    end
    send_rx(0, flow.frame_of_length(60, FLAG_ACK | FLAG_FIN), -1, 4);
    wait_drained(4000.0, $sformatf("same flow at a stagger of %0d columns", stagger));
  endtask

  // Four new flows in consecutive cycles, then hits on them
  task automatic new_flows_then_hits(int round);
    tcp_flow flows[4];
    for (int port = 0; port < 4; port++) begin
      flows[port] = new(port, 400 + 4 * round + port, random);
      send_rx(port, flows[port].frame_of_length(60, FLAG_ACK), -1, (round % 2 == 1) ? port : 0);
      send_rx(port, flows[port].frame_of_length(60, FLAG_ACK));
      send_rx(port, flows[port].frame_of_length(61, FLAG_ACK));
      send_rx(port, flows[port].frame_of_length(60, FLAG_ACK | FLAG_FIN));
    end
  endtask

  // Pairs of flows with one index and different tags, sending alternate minimum frames
  task automatic colliding_pairs(int pairs_per_port, int rounds);
    tcp_flow first[4][$];
    tcp_flow second[4][$];
    for (int port = 0; port < 4; port++) begin
      for (int pair = 0; pair < pairs_per_port; pair++) begin
        tcp_flow a;
        tcp_flow b;
        bit [7:0] index;
        a = new(port, 500 + 2 * pair, random);
        index = flow_index({a.fields.saddr, a.fields.daddr, a.fields.sport, a.fields.dport});
        forever begin
          b = new(port, 501 + 2 * pair, random);
          if (flow_index({b.fields.saddr, b.fields.daddr, b.fields.sport, b.fields.dport}) == index &&
              flow_tag({b.fields.saddr, b.fields.daddr, b.fields.sport, b.fields.dport}) !=
              flow_tag({a.fields.saddr, a.fields.daddr, a.fields.sport, a.fields.dport})) begin
            break;
          end
        end
        first[port].push_back(a);
        second[port].push_back(b);
      end
    end
    for (int round = 0; round < rounds; round++) begin
      for (int pair = 0; pair < pairs_per_port; pair++) begin
        for (int port = 0; port < 4; port++) begin
          send_rx(port, first[port][pair].frame_of_length(60, FLAG_ACK));
          send_rx(port, second[port][pair].frame_of_length(60, FLAG_ACK));
        end
      end
    end
    for (int pair = 0; pair < pairs_per_port; pair++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, first[port][pair].frame_of_length(60, FLAG_ACK | FLAG_FIN));
        send_rx(port, second[port][pair].frame_of_length(60, FLAG_ACK | FLAG_FIN));
      end
    end
    wait_drained(5000.0, "colliding pairs");
  endtask

  // One merging flow at minimum frames holds a page per frame until page pressure, so drops
  // may occur here and are counted exactly
  task automatic test_review_pipeline();
    int merged_before;
    rx_checker.drops_allowed = 1'b1;
    merged_before = rx_checker.merged_datagrams;
    for (int stagger = 0; stagger <= 4; stagger++) begin
      same_flow_spacing(stagger);
    end
    if (rx_checker.merged_datagrams == merged_before) begin
      fail("no frames of the flow spread over four ports were merged");
    end
    $display("same flow over four ports: %0d merged datagrams", rx_checker.merged_datagrams - merged_before);

    for (int round = 0; round < 6; round++) begin
      new_flows_then_hits(round);
      while (!rx_idle()) begin
        #10.0;
      end
    end
    wait_drained(4000.0, "new flows then hits");

    colliding_pairs(32, 2);
    void'(rx_checker.finish());
    $display("review_pipeline: frames dropped for want of a page %0d %0d %0d %0d", rx_checker.dropped[0],
             rx_checker.dropped[1], rx_checker.dropped[2], rx_checker.dropped[3]);
    check_no_page_counters();
    check_datagram_counters();
    check_receive_counters(1'b1);
  endtask

  // ===========================================================================
  // Run: review_flows
  // ===========================================================================

  task automatic test_review_flows();
    tcp_flow flows[$];
    for (int index = 0; index < 300; index++) begin
      tcp_flow flow;
      flow = new(index % 4, 1000 + index, random);
      flows.push_back(flow);
    end
    for (int round = 0; round < 3; round++) begin
      foreach (flows[index]) begin
        send_rx(flows[index].port, flows[index].frame_of_length(60, FLAG_ACK));
      end
    end
    foreach (flows[index]) begin
      send_rx(flows[index].port, flows[index].frame_of_length(60, FLAG_ACK | FLAG_FIN));
    end
    wait_drained(4000.0, "300 flows");
    check_no_page_counters();
    check_datagram_counters();
    check_receive_counters(1'b1);
    $display("300 flows: %0d datagrams, %0d merged", rx_checker.datagrams, rx_checker.merged_datagrams);
  endtask

  // ===========================================================================
  // Run: review_lanes
  // ===========================================================================

  function automatic string skew_text();
    string text;
    text = "";
    for (int port = 0; port < 4; port++) begin
      text = {text, $sformatf(" p%0d %0d %0d %0d %0d", port, rx_streams[port].skew[0],
                              rx_streams[port].skew[1], rx_streams[port].skew[2], rx_streams[port].skew[3])};
    end
    return text;
  endfunction

  // Receive resets released in mid-frame while each lane lags by 0 to 3 words
  task automatic skewed_round(int round);
    tcp_flow flows[4];
    for (int port = 0; port < 4; port++) begin
      flows[port] = new(port, 600 + 4 * round + port, random);
      for (int index = 0; index < 45; index++) begin
        send_rx(port, flows[port].frame_of_length(60 + (index % 3) * 4, FLAG_ACK));
      end
    end
    #(60.0 + real'(random.range(0, 1000)) / 100.0);
    $display("skew round %0d: receive resets from %0.2f ns", round, $realtime);
    for (int port = 0; port < 4; port++) begin
      rx_rst_n[port] = 1'b0;
      rx_reset_asserted(port);
      for (int lane = 0; lane < 4; lane++) begin
        case (round)
          0:       rx_streams[port].skew[lane] = (port == 0) ? 0 : (port == 1) ? ((lane == 0) ? 3 : 0) :
                                                 (port == 2) ? lane : 3 - lane;
          default: rx_streams[port].skew[lane] = random.range(0, 3);
        endcase
      end
      #(real'(random.range(100, 400)) / 100.0);
    end
    $display("skew round %0d: lane skews %s", round, skew_text());
    #(LANE_RESET_MIN_NS);
    for (int port = 0; port < 4; port++) begin
      rx_rst_n[port] = 1'b1;
      rx_reset_released(port);
      #(real'(random.range(0, 300)) / 100.0);
    end

    // One lane a column ahead after the next reset
    #120.0;
    $display("skew round %0d: second receive resets at %0.2f ns", round, $realtime);
    for (int port = 0; port < 4; port++) begin
      int lane;
      rx_rst_n[port] = 1'b0;
      rx_reset_asserted(port);
      lane = random.range(0, 3);
      if (rx_streams[port].skew[lane] > 0) begin
        rx_streams[port].skew[lane]--;
      end else begin
        for (int other = 0; other < 4; other++) begin
          if (other != lane && rx_streams[port].skew[other] < 3) begin
            rx_streams[port].skew[other]++;
          end
        end
      end
    end
    $display("skew round %0d: lane skews %s", round, skew_text());
    #(LANE_RESET_MIN_NS + 2.0);
    for (int port = 0; port < 4; port++) begin
      rx_rst_n[port] = 1'b1;
      rx_reset_released(port);
    end
    while (!rx_idle()) begin
      #10.0;
    end
    for (int port = 0; port < 4; port++) begin
      send_rx(port, flows[port].frame_of_length(64, FLAG_ACK | FLAG_FIN));
    end
    wait_drained(1000.0, $sformatf("skew round %0d", round));
  endtask

  // Segments whose lengths cover every remainder modulo 32 bytes, all ports at full rate
  task automatic segment_lengths();
    packet_fields_t fields[4];
    for (int port = 0; port < 4; port++) begin
      apb_write(port_register(port, PORT_MSS), 32'(97 + port));
      fields[port] = default_fields();
      fields[port].saddr = random.next();
      fields[port].seq   = random.next();
    end
    for (int remainder = 0; remainder < 38; remainder++) begin
      for (int port = 0; port < 4; port++) begin
        bytes_t bytes;
        fields[port].tcp_options = (remainder % 5 == 4) ? TCP_OPTIONS_TIMESTAMP : TCP_OPTIONS_NONE;
        bytes = tcp_datagram(fields[port], 97 + port + remainder);
        send_datagram(port, bytes);
      end
    end
    for (int waited = 0; waited < 500 && !tx_idle(); waited++) begin
      #20.0;
    end
    if (!tx_idle()) begin
      fail("segment lengths: transmit frames still expected after 10 us");
    end
  endtask

  // One lane of a locked port slips by a word with no reset, in a long gap between frames. The
  // next start column is out of step, so the lanes realign, and the three frames after the slip
  // may be lost while they do.
  task automatic lane_slip(int port);
    tcp_flow flow;
    int      lane;
    flow = new(port, 700 + port, random);
    for (int index = 0; index < 10; index++) begin
      send_rx(port, flow.frame_of_length(100, FLAG_ACK), -1, (index == 4) ? 40 : 0);
    end
    while (!(rx_streams[port].frame_columns.size() == 0 && rx_streams[port].queue.size() > 0 &&
             rx_streams[port].queue[0].idle_before > 10 && rx_streams[port].queue[0].idle_before < 30)) begin
      @(negedge rx_fclk[port][0]);
    end
    lane = random.range(1, 3);
    rx_streams[port].optional_frames = 3;
    rx_streams[port].skew[lane] = (rx_streams[port].skew[lane] < 3) ? rx_streams[port].skew[lane] + 1 :
                                                                     rx_streams[port].skew[lane] - 1;
    $display("lane slip: port %0d lane %0d at %0.2f ns, lane skews %s", port, lane, $realtime, skew_text());
    while (!rx_idle()) begin
      #10.0;
    end
    send_rx(port, flow.frame_of_length(64, FLAG_ACK | FLAG_FIN));
    wait_drained(1000.0, $sformatf("lane slip on port %0d", port));
  endtask

  task automatic test_review_lanes();
    for (int round = 0; round < 3; round++) begin
      skewed_round(round);
    end
    for (int port = 0; port < 4; port++) begin
      lane_slip(port);
    end
    for (int port = 0; port < 4; port++) begin
      check_aligned(port);
    end
    check_datagram_counters();
  endtask

  // ===========================================================================
  // Run: reset_each
  // ===========================================================================

  task automatic test_reset_each();
    int order[10];
    configure_macs();
    start_background(64, 500, 500, 4000);
    for (int which = 0; which < 10; which++) begin
      order[which] = which;
    end
    for (int which = 9; which > 0; which--) begin
      int other;
      int held;
      other = random.range(0, which);
      held = order[which];
      order[which] = order[other];
      order[other] = held;
    end
    #300.0;
    for (int step = 0; step < 10; step++) begin
      real length;
      #(real'(random.range(150, 300)));
      length = reset_minimum(order[step]) * (1.5 + real'(random.range(0, 100)) / 100.0);
      $display("reset_each: %s for %0.2f ns at %0.2f ns", reset_name(order[step]), length, $realtime);
      pulse_reset(order[step], length);
    end
    #300.0;
    stop_background(4000.0);
    void'(rx_checker.finish());
    check_no_page_at_least();
    check_datagram_counters();
    check_registers();
    for (int port = 0; port < 4; port++) begin
      check_aligned(port);
    end
  endtask

  // ===========================================================================
  // Run: reset_min
  // ===========================================================================

  task automatic test_reset_min();
    configure_macs();
    start_background(64, 300, 500, 3000);
    #(200.0 + real'(random.range(0, 2000)) / 10.0);

    // Each reset alone at its minimum length from a random point of the traffic
    for (int step = 0; step < 10; step++) begin
      int which;
      which = random.range(0, 9);
      #(real'(random.range(80, 200)));
      $display("reset_min: %s alone at %0.2f ns", reset_name(which), $realtime);
      pulse_reset(which, reset_minimum(which));
    end

    // All together, each at its own minimum, then all released at once
    for (int variant = 0; variant < 2; variant++) begin
      #(real'(random.range(150, 300)));
      while (apb_busy) begin
        #0.25;
      end
      #(real'(random.range(1, 997)) / 1000.0);
      $display("reset_min: all resets together, variant %0d, at %0.2f ns", variant, $realtime);
      for (int which = 0; which < 10; which++) begin
        assert_reset(which);
      end
      if (variant == 0) begin
        #(LANE_RESET_MIN_NS);
        for (int which = 2; which < 10; which++) begin
          release_reset(which);
        end
        #(CORE_RESET_MIN_NS - LANE_RESET_MIN_NS);
      end else begin
        #(CORE_RESET_MIN_NS);
        for (int which = 2; which < 10; which++) begin
          release_reset(which);
        end
      end
      release_reset(0);
      release_reset(1);
      for (int port = 0; port < 4; port++) begin
        frame_at_release(port);
        datagram_at_release(port);
      end
      apb_read_at_release("all resets");
    end

    // Lane resets at each word of a frame crossing into the core and out of it
    for (int offset = 0; offset < 8; offset++) begin
      int   port;
      int   started;
      port = offset % 4;
      #(real'(random.range(60, 120)));
      started = rx_streams[port].frames_started;
      while (rx_streams[port].frames_started == started) begin
        @(negedge rx_fclk[port][0]);
      end
      repeat (offset) @(negedge rx_fclk[port][0]);
      #(real'(random.range(1, 127)) / 100.0);
      $display("reset_min: p%0d_rx_rst_n at word %0d of a frame", port, offset);
      assert_reset(2 + port);
      #(LANE_RESET_MIN_NS);
      release_reset(2 + port);
      first_access(2 + port);
    end
    for (int offset = 0; offset < 8; offset++) begin
      int port;
      port = offset % 4;
      #(real'(random.range(60, 120)));
      while (!tx_checkers[port].decoder.in_frame) begin
        @(posedge tx_clk[port]);
      end
      repeat (offset) @(posedge tx_clk[port]);
      #(real'(random.range(1, 127)) / 100.0);
      $display("reset_min: p%0d_tx_rst_n at word %0d of a frame", port, offset);
      assert_reset(6 + port);
      #(LANE_RESET_MIN_NS);
      release_reset(6 + port);
      first_access(6 + port);
    end

    #300.0;
    stop_background(4000.0);
    void'(rx_checker.finish());
    check_no_page_at_least();
    check_datagram_counters();
    check_registers();
    for (int port = 0; port < 4; port++) begin
      check_aligned(port);
    end
  endtask

  // ===========================================================================
  // Run: reset_apb
  // ===========================================================================

  // Asserts one reset at a given pclk cycle of an APB access, for its minimum length, then
  // reads the register in the first cycle after the release.
  task automatic apb_reset_trial(int which, int offset, bit write);
    bit [11:0] address;
    bit [11:0] neighbour;
    bit [31:0] previous_value;
    bit [31:0] value;
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    real       done_time;
    real       assert_time;
    bit        ready_at_assert;
    int        port;

    port      = random.range(0, 3);
    address   = port_register(port, PORT_MSS);
    neighbour = port_register(port, PORT_MTU);
    previous_value    = register_value[address];
    value     = 32'(random.range(100, 1400));
    while (value == previous_value) begin
      value = 32'(random.range(100, 1400));
    end

    apb_busy = 1'b1;
    fork
      begin
        u_apb.transfer(write, address, value, rdata, error, aborted);
        done_time = $realtime;
      end
      begin
        @(posedge pclk);
        #(10.0 * offset + real'(random.range(50, 950)) / 100.0);
        assert_time = $realtime;
        ready_at_assert = (pready === 1'b1);
        assert_reset(which);
        #(reset_minimum(which));
        release_reset(which);
      end
    join
    apb_busy = 1'b0;

    // Outcome of the cut access. One whose pready was already high when core_rst_n came was
    // answered before it; presetn resets the master too, so its access is abandoned.
    if (done_time > assert_time && (which != 0 || !ready_at_assert)) begin
      case (which)
        0: if (aborted || error !== 1'b1) begin
             fail($sformatf("APB access in flight at core_rst_n (cycle %0d) ended with aborted %0d pslverr %0d",
                            offset, aborted, error));
           end
        1: if (!aborted) begin
             fail($sformatf("APB access completed across presetn (cycle %0d)", offset));
           end
        default: if (aborted || error !== 1'b0) begin
                   fail($sformatf("APB access failed across %s (cycle %0d)", reset_name(which), offset));
                 end
      endcase
    end else if (aborted || error !== 1'b0) begin
      fail($sformatf("APB access before %s failed", reset_name(which)));
    end
    if (write && !aborted && error === 1'b0 && which != 0) begin
      register_value[address] = stored_value(address, value);
    end

    // First access after the release, then the neighbouring register
    begin
      bit [31:0] readback;
      bit        read_error;
      bit        read_aborted;
      apb_busy = 1'b1;
      u_apb.transfer(1'b0, address, 32'h0, readback, read_error, read_aborted);
      if (which == 0 && !read_aborted && read_error === 1'b1 && readback === 32'h0) begin
        refused_first_accesses++;
        u_apb.transfer(1'b0, address, 32'h0, readback, read_error, read_aborted);
      end
      apb_busy = 1'b0;
      if (read_aborted || read_error !== 1'b0) begin
        fail($sformatf("first read after %s failed", reset_name(which)));
      end else if (which == 1 && write && done_time > assert_time) begin
        if (readback !== previous_value && readback !== value) begin
          fail($sformatf("MSS reads %0d after a write cut by presetn, expected %0d or %0d", readback, previous_value, value));
        end
        register_value[address] = readback;
      end else if (readback !== register_value[address]) begin
        fail($sformatf("MSS reads %0d after %s at cycle %0d of an access, expected %0d", readback,
                       reset_name(which), offset, register_value[address]));
      end
    end
    apb_expect(neighbour, register_value[neighbour], "MTU beside the register written");
    apply_port_config();
  endtask

  task automatic test_reset_apb();
    real start;
    int  cycles;
    bit [31:0] rdata;
    bit        error;
    bit        aborted;

    // Length of one write in pclk cycles
    apb_busy = 1'b1;
    @(posedge pclk);
    start = $realtime;
    u_apb.transfer(1'b1, port_register(0, PORT_MSS), 32'd1000, rdata, error, aborted);
    apb_busy = 1'b0;
    cycles = int'(($realtime - start) / 10.0 + 0.5);
    register_value[port_register(0, PORT_MSS)] = 32'd1000;
    $display("reset_apb: a write takes %0d pclk cycles", cycles);
    if (cycles > 20) begin
      fail("APB write takes over 20 pclk cycles");
      cycles = 20;
    end

    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset <= cycles; offset++) begin
        apb_reset_trial(which, offset, 1'b1);
        if (which == 0) begin
          clear_expected_counts();
        end
      end
      apb_reset_trial(which, random.range(0, cycles), 1'b0);
    end
    for (int which = 2; which < 10; which++) begin
      apb_reset_trial(which, random.range(0, cycles), 1'b1);
    end
    check_registers();
    apb_expect(REG_PAGES_FREE, 32'(TOTAL_PAGES), "PAGES_FREE");
  endtask

  // ===========================================================================
  // Run: lossless
  // ===========================================================================

  localparam int  LINE_RATE_FRAMES  = 400;

  int             flow_rounds;
  int             udp_rounds;
  bit [31:0]      no_page_before [4];
  int             delivered_before [4];
  frame_item      burst_first [4];
  frame_item      burst_last [4];
  int             burst_pause [4];
  int             burst_columns [4];
  int             s_axis_taken [4];

  initial begin
    for (int port = 0; port < 4; port++) begin
      s_axis_taken[port] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      s_axis_taken[s_axis_tdest]++;
    end
  end

  task automatic start_line_rate();
    for (int port = 0; port < 4; port++) begin
      apb_value(port_register(port, PORT_RX_NO_PAGE), no_page_before[port]);
      delivered_before[port] = rx_checker.delivered_frames[port];
    end
  endtask

  // Every 400 frames a port may pause for up to four columns, so that the ports meet at new offsets
  function automatic void burst_frame(int port, int index, frame_item frame, bit realign, int gap = 0);
    int pause;
    pause = (realign && index % LINE_RATE_FRAMES == 0) ? random.range(0, 4) : 0;
    if (index == 0) begin
      burst_first[port]   = frame;
      burst_pause[port]   = 0;
      burst_columns[port] = 0;
    end else begin
      pause += gap;
      burst_pause[port] += pause;
    end
    burst_columns[port] += encode_frame(frame.data, -1).size();
    burst_last[port] = frame;
    send_rx(port, frame, -1, pause);
  endfunction

  // The stimulus itself must be at the least gap, or a pass would prove nothing
  task automatic check_burst(int frames, string what);
    while (!rx_idle()) begin
      #10.0;
    end
    for (int port = 0; port < 4; port++) begin
      real span;
      real least;
      span  = burst_last[port].end_time - burst_first[port].first_time;
      least = LANE_PERIOD_NS * (burst_columns[port] + burst_pause[port]);
      if (span > least + LANE_PERIOD_NS / 2.0) begin
        fail($sformatf("%s: port %0d took %0.2f ns on the lanes for %0d frames, not %0.2f", what, port,
                       span, frames, least));
      end
    end
  endtask

  task automatic finish_line_rate(int sent, string what);
    int each [4];
    each = '{sent, sent, sent, sent};
    finish_ports(each, what);
  endtask

  task automatic finish_ports(int sent [4], string what);
    string line;
    wait_drained(2000.0, what);
    void'(rx_checker.finish());
    line = "";
    for (int port = 0; port < 4; port++) begin
      bit [31:0] no_page;
      int        delivered;
      apb_value(port_register(port, PORT_RX_NO_PAGE), no_page);
      delivered = rx_checker.delivered_frames[port] - delivered_before[port];
      line = {line, $sformatf(" p%0d %0d/%0d (RX_NO_PAGE +%0d)", port, delivered, sent[port],
                              no_page - no_page_before[port])};
      if (no_page != no_page_before[port]) begin
        fail($sformatf("%s: RX_NO_PAGE of port %0d rose from %0d to %0d", what, port,
                       no_page_before[port], no_page));
      end
      if (delivered != sent[port]) begin
        fail($sformatf("%s: port %0d delivered %0d of %0d frames", what, port, delivered, sent[port]));
      end
    end
    $display("%s: frames delivered%s", what, line);
    check_datagram_counters();
  endtask

  // One in-sequence flow per port, 6 payload bytes a frame, then a FIN per flow once the lanes are quiet
  task automatic line_rate_tcp();
    tcp_flow flows[4];
    start_line_rate();
    for (int port = 0; port < 4; port++) begin
      flows[port] = new(port, 800 + port, random);
    end
    for (int index = 0; index < LINE_RATE_FRAMES; index++) begin
      for (int port = 0; port < 4; port++) begin
        burst_frame(port, index, flows[port].frame_of_length(60, FLAG_ACK), 1'b0);
      end
    end
    check_burst(LINE_RATE_FRAMES, "line_rate_tcp");

    for (int port = 0; port < 4; port++) begin
      send_rx(port, flows[port].frame_of_length(60, FLAG_ACK | FLAG_FIN));
    end
    finish_line_rate(LINE_RATE_FRAMES + 1, "line_rate_tcp");
  endtask

  // 16 flows per port, one picked at random for every frame
  task automatic line_rate_flows();
    tcp_flow flows[4][16];
    int      frames;
    start_line_rate();
    frames = LINE_RATE_FRAMES * flow_rounds;
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < 16; flow++) begin
        flows[port][flow] = new(port, 900 + 16 * port + flow, random);
      end
    end
    for (int index = 0; index < frames; index++) begin
      for (int port = 0; port < 4; port++) begin
        burst_frame(port, index, flows[port][random.range(0, 15)].frame_of_length(60, FLAG_ACK), 1'b1);
      end
    end
    check_burst(frames, "line_rate_flows");

    // Each FIN flushes its flow, so the FIN frames are spread out to keep those flushes off the load
    for (int flow = 0; flow < 16; flow++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, flows[port][flow].frame_of_length(60, FLAG_ACK | FLAG_FIN), -1, 20);
      end
    end
    finish_line_rate(frames + 16, "line_rate_flows");
  endtask

  // UDP frames of 18 payload bytes, none mergeable
  task automatic line_rate_udp();
    packet_fields_t fields[4];
    int             frames;
    start_line_rate();
    frames = LINE_RATE_FRAMES * udp_rounds;
    for (int port = 0; port < 4; port++) begin
      fields[port] = default_fields();
      fields[port].saddr = {8'd10, 8'(port), random.next()[15:0]};
      fields[port].daddr = {8'd10, 8'd201, 8'd0, 8'(port)};
      fields[port].sport = 16'(random.range(1024, 65000));
      fields[port].ip_id = random.next()[15:0];
    end
    for (int index = 0; index < frames; index++) begin
      for (int port = 0; port < 4; port++) begin
        bytes_t body;
        body = make_payload({8'(port), 24'(index)}, 18);
        burst_frame(port, index, frame_from_net(ETHERTYPE_IPV4, build_udp_packet(fields[port], body)), 1'b1);
        fields[port].ip_id += 16'd1;
      end
    end
    check_burst(frames, "line_rate_udp");
    finish_line_rate(frames, "line_rate_udp");
  endtask

  // A non-IPv4 datagram over the MTU leaves a run of payload beats with no header beat. The
  // transmit reset comes while that datagram is taken, after its 3rd to 20th beat in round 0 and
  // past its 1,536th byte in round 1. TCP datagrams that follow well after the release must reach
  // the lanes whole, and on two ports the first of them is a lone header with no payload beat.
  packet_fields_t headerless_fields [4];
  int             headerless_segments [4];

  task automatic tx_reset_headerless();
    for (int port = 0; port < 4; port++) begin
      headerless_fields[port] = default_fields();
      headerless_fields[port].saddr = random.next();
      headerless_fields[port].daddr = random.next();
      headerless_fields[port].seq   = random.next();
      headerless_fields[port].ip_id = random.next()[15:0];
      headerless_fields[port].sport = 16'(3000 + port);
    end
    for (int round = 0; round < 2; round++) begin
      bit [31:0] tx_before[4];
      for (int port = 0; port < 4; port++) begin
        apb_value(port_register(port, PORT_TX_FRAMES), tx_before[port]);
      end
      fork
        headerless_trial(0, round);
        headerless_trial(1, round);
        headerless_trial(2, round);
        headerless_trial(3, round);
      join
      wait_drained(3000.0, $sformatf("tx_reset_headerless round %0d", round));
      for (int port = 0; port < 4; port++) begin
        apb_expect(port_register(port, PORT_TX_FRAMES), tx_before[port] + 32'(headerless_segments[port]),
                   $sformatf("TX_FRAMES of port %0d after round %0d of transmit resets", port, round));
      end
    end
    check_transmit_counters();
  endtask

  task automatic headerless_trial(int port, int round);
    int  length;
    int  beats;
    int  reset_beat;
    int  start;
    int  queued;
    real width;

    length = random.range(3000, 9000);
    beats  = (length + 63) / 64;
    reset_beat = (round == 0) ? random.range(3, 20) : random.range(24, beats - 1);
    start  = s_axis_taken[port];
    send_datagram(port, raw_datagram(16'h86DD, length - 4, 32'(7000 + 4 * round + port)));
    while (s_axis_taken[port] - start < reset_beat) begin
      @(posedge core_clk);
    end
    // No frame of this port is on the lanes or expected, so the reset may lose none
    #(real'(random.range(1, 999)) / 1000.0);
    width = LANE_RESET_MIN_NS + real'(random.range(0, 488)) / 100.0;
    $display("tx_reset_headerless: p%0d_tx_rst_n for %0.2f ns after beat %0d of %0d of a %0d-byte datagram",
             port, width, reset_beat, beats, length);
    tx_rst_n[port] = 1'b0;
    #(width);
    tx_rst_n[port] = 1'b1;

    while (s_axis_taken[port] - start < beats) begin
      @(posedge core_clk);
    end
    #100.0;
    queued = tx_checkers[port].expected.size();
    if ((port + round) % 2 == 1) begin
      send_datagram(port, tcp_datagram(headerless_fields[port], 0));
    end
    send_datagram(port, tcp_datagram(headerless_fields[port], 4052));
    headerless_segments[port] = tx_checkers[port].expected.size() - queued;
  endtask

  int large_percent;
  int large_gap;

  // A frame of 2,057 to 2,100 bytes takes its second page in its last columns, and the next frame
  // on that port starts at the least gap. The other ports send minimum frames meanwhile.
  task automatic prefetch_gap();
    tcp_flow flows [4];
    bit      large_last [4];
    int      frames;
    int      large_port;
    frames     = 2 * LINE_RATE_FRAMES;
    large_port = 0;
    void'($value$plusargs("large_port=%d", large_port));
    start_line_rate();
    for (int port = 0; port < 4; port++) begin
      flows[port] = new(port, 1010 + port, random);
      large_last[port] = 1'b0;
    end

    for (int index = 0; index < frames; index++) begin
      for (int port = 0; port < 4; port++) begin
        frame_item frame;
        int        gap;
        frame = flows[port].frame_of_length(60, FLAG_ACK);
        gap   = large_last[port] ? large_gap : 0;
        large_last[port] = (port == large_port) && random.chance(large_percent);
        if (large_last[port]) begin
          frame = padded_frame(frame, random.range(2057, 2100));
        end
        burst_frame(port, index, frame, 1'b0, gap);
      end
    end
    check_burst(frames, "prefetch_gap");

    for (int port = 0; port < 4; port++) begin
      send_rx(port, flows[port].frame_of_length(60, FLAG_ACK | FLAG_FIN));
    end
    finish_line_rate(frames + 1, "prefetch_gap");
  endtask

  localparam int  SHARED_FRAMES     = 100;
  localparam int  SHARED_FLOWS      = 16;
  localparam int  SHARED_PAYLOAD    = 1546;
  localparam int  SHARED_ROUNDS     = 8;
  int  shared_rounds;
  real order_margin;

  // Each round draws its own seed from the run's, so that a run covers several traffic patterns
  task automatic shared_round(int round);
    random_source draw;
    bit [63:0]    round_seed;
    tcp_flow      flows [SHARED_FLOWS];
    frame_item    burst [$];
    frame_item    closing [$];
    bit [31:0]    no_page_start [4];
    int           delivered_start [4];
    int           burst_lost;
    int           closing_lost;
    string        what;
    string        line;
    bit           lost;

    round_seed = {random.next(), random.next()};
    draw = new(round_seed);
    what = $sformatf("line_rate_shared round %0d", round);
    for (int port = 0; port < 4; port++) begin
      apb_value(port_register(port, PORT_RX_NO_PAGE), no_page_start[port]);
      delivered_start[port] = rx_checker.delivered_frames[port];
    end
    for (int flow = 0; flow < SHARED_FLOWS; flow++) begin
      flows[flow] = new(flow % 4, 1100 + SHARED_FLOWS * round + flow, draw);
    end

    for (int index = 0; index < SHARED_FRAMES; index++) begin
      for (int port = 0; port < 4; port++) begin
        tcp_flow   flow;
        frame_item frame;
        flow  = flows[draw.range(0, SHARED_FLOWS - 1)];
        frame = flow.next_frame(draw.range(1, SHARED_PAYLOAD), FLAG_ACK);
        burst.push_back(frame);
        burst_frame(port, index, frame, 1'b0);
      end
    end
    check_burst(SHARED_FRAMES, what);

    // FIN frames spread out, four a port
    for (int flow = 0; flow < SHARED_FLOWS; flow++) begin
      frame_item frame;
      frame = flows[flow].frame_of_length(60, FLAG_ACK | FLAG_FIN);
      closing.push_back(frame);
      send_rx(flow % 4, frame, -1, 20);
    end
    wait_drained(3000.0, what);
    void'(rx_checker.finish());
    burst_lost   = 0;
    closing_lost = 0;
    foreach (burst[i]) begin
      burst_lost += burst[i].delivered ? 0 : 1;
    end
    foreach (closing[i]) begin
      closing_lost += closing[i].delivered ? 0 : 1;
    end

    line = "";
    lost = 1'b0;
    for (int port = 0; port < 4; port++) begin
      bit [31:0] no_page;
      int        delivered;
      apb_value(port_register(port, PORT_RX_NO_PAGE), no_page);
      delivered = rx_checker.delivered_frames[port] - delivered_start[port];
      line = {line, $sformatf(" p%0d %0d/%0d (RX_NO_PAGE +%0d)", port, delivered,
                              SHARED_FRAMES + SHARED_FLOWS / 4, no_page - no_page_start[port])};
      lost |= (delivered != SHARED_FRAMES + SHARED_FLOWS / 4) || (no_page != no_page_start[port]);
    end
    $display("%s, seed %016x: frames delivered%s, undelivered %0d of the burst and %0d FIN", what,
             round_seed, line, burst_lost, closing_lost);
    if (lost || burst_lost + closing_lost > 0) begin
      fail($sformatf("%s (seed %016x) lost frames:%s", what, round_seed, line));
    end
  endtask

  // 16 TCP flows shared by the four ports, with the flow and a payload of 1 to 1,546 bytes drawn
  // for every frame. A short frame on one port can overtake a long one of its flow on another,
  // so gap flushes and merged datagrams of several kilobytes mix with frames of every size.
  task automatic line_rate_shared();
    int        merged_before;
    bit [31:0] flushes_before [3];
    bit [31:0] flushes_after [3];

    for (int port = 0; port < 4; port++) begin
      check_aligned(port);
    end
    apb_expect(REG_FLOW_TIMEOUT, 32'd8, "FLOW_TIMEOUT");
    apb_value(REG_FLUSH_SIZE, flushes_before[0]);
    apb_value(REG_FLUSH_GAP, flushes_before[1]);
    apb_value(REG_FLUSH_PRESSURE, flushes_before[2]);
    start_line_rate();
    merged_before = rx_checker.merged_datagrams;
    rx_checker.order_check  = 1'b1;
    rx_checker.order_margin = order_margin;
    rx_checker.order_inversion = 0.0;

    for (int round = 0; round < shared_rounds; round++) begin
      shared_round(round);
    end

    rx_checker.order_check = 1'b0;
    finish_line_rate(shared_rounds * (SHARED_FRAMES + SHARED_FLOWS / 4), "line_rate_shared");
    apb_value(REG_FLUSH_SIZE, flushes_after[0]);
    apb_value(REG_FLUSH_GAP, flushes_after[1]);
    apb_value(REG_FLUSH_PRESSURE, flushes_after[2]);
    $display("line_rate_shared: %0d rounds, %0d merged datagrams, flushes at 16 KB %0d, on a gap %0d, on pressure %0d, largest order inversion %0.2f ns",
             shared_rounds, rx_checker.merged_datagrams - merged_before, flushes_after[0] - flushes_before[0],
             flushes_after[1] - flushes_before[1], flushes_after[2] - flushes_before[2],
             rx_checker.order_inversion);
    if (rx_checker.merged_datagrams == merged_before) begin
      fail("line_rate_shared: no frames were merged");
    end
  endtask

  task automatic test_lossless();
    line_rate_tcp();
    line_rate_flows();
    line_rate_udp();
    prefetch_gap();
    line_rate_shared();
    line_rate_mix();
    line_rate_mix_flows();
    line_rate_jumbo_own();
    tx_reset_headerless();
  endtask

  // ===========================================================================
  // Runs: frames of mixed sizes at line rate
  // ===========================================================================

  localparam int MIX_FLOWS = 8;

  int        mix_percent;
  int        jumbo_frames;
  bit        watch_on;
  bit        watch_done;
  int        least_pages;
  real       first_loss;
  real       burst_start;
  bit [31:0] flushes_before [5];
  int        datagrams_before;
  int        merged_before;
  int        full_before;
  int        largest_before;

  task automatic read_flushes(output bit [31:0] values [5]);
    for (int which = 0; which < 5; which++) begin
      apb_value(REG_FLUSH_SIZE + 12'(4 * which), values[which]);
    end
  endtask

  // PAGES_FREE and RX_NO_PAGE are polled over APB during the burst, so that a failing run shows
  // when its first frame was lost and how few pages were free
  task automatic watch_store();
    least_pages = TOTAL_PAGES;
    first_loss  = -1.0;
    while (watch_on) begin
      bit [31:0] value;
      apb_value(REG_PAGES_FREE, value);
      least_pages = (int'(value) < least_pages) ? int'(value) : least_pages;
      for (int port = 0; port < 4; port++) begin
        apb_value(port_register(port, PORT_RX_NO_PAGE), value);
        if (first_loss < 0.0 && value != no_page_before[port]) begin
          first_loss = $realtime;
        end
      end
    end
    watch_done = 1'b1;
  endtask

  task automatic start_mixed();
    start_line_rate();
    read_flushes(flushes_before);
    datagrams_before = u_sink.datagrams;
    merged_before    = rx_checker.merged_datagrams;
    full_before      = rx_checker.full_datagrams;
    largest_before   = rx_checker.max_merged;
    rx_checker.max_merged = 0;
    burst_start      = $realtime;
    watch_on         = 1'b1;
    watch_done       = 1'b0;
    fork
      watch_store();
    join_none
  endtask

  task automatic stop_watch(string what);
    watch_on = 1'b0;
    wait (watch_done);
    $display("%s: least PAGES_FREE read %0d, first RX_NO_PAGE rise read %s", what, least_pages,
             (first_loss < 0.0) ? "never" : $sformatf("%0.0f ns into the burst", first_loss - burst_start));
  endtask

  // Every merged datagram is one flush, and a FIN leaves as a datagram of its own
  task automatic check_statistics(string what, int fins, bit needs_full);
    bit [31:0] after [5];
    int        rise [5];
    int        flushes;
    int        datagrams;
    int        merged;
    int        full;

    check_receive_counters(1'b1);
    read_flushes(after);
    flushes = 0;
    for (int which = 0; which < 5; which++) begin
      rise[which] = int'(after[which] - flushes_before[which]);
      flushes += rise[which];
    end
    datagrams = u_sink.datagrams - datagrams_before;
    merged    = rx_checker.merged_datagrams - merged_before;
    full      = rx_checker.full_datagrams - full_before;
    $display("%s: %0d datagrams, %0d merged, largest %0d frames, %0d at 16 KB; flushes at 16 KB %0d, on a gap %0d, non-mergeable %0d, on pressure %0d, at the timeout %0d",
             what, datagrams, merged, rx_checker.max_merged, full, rise[0], rise[1], rise[2], rise[3], rise[4]);
    rx_checker.max_merged = (largest_before > rx_checker.max_merged) ? largest_before : rx_checker.max_merged;

    if (rise[1] != 0) begin
      fail($sformatf("%s: FLUSH_GAP rose by %0d, though every flow arrives in sequence on one port", what, rise[1]));
    end
    if (rise[2] > fins) begin
      fail($sformatf("%s: FLUSH_NONMERGE rose by %0d for %0d FIN frames", what, rise[2], fins));
    end
    if (flushes < merged || flushes > datagrams - fins) begin
      fail($sformatf("%s: %0d flushes, outside %0d merged datagrams to %0d datagrams less %0d FIN frames",
                     what, flushes, merged, datagrams, fins));
    end
    if (needs_full && rise[0] == 0) begin
      fail($sformatf("%s: no flow was flushed at 16 KB, so the reader never held a 16 KB datagram", what));
    end
  endtask

  // One in-sequence flow per port at the least gap, 2% of its frames 100 to 1,514 bytes
  task automatic line_rate_mix();
    tcp_flow flows [4];
    bit      large_last [4];
    int      frames;
    frames = 2 * LINE_RATE_FRAMES;
    start_mixed();
    for (int port = 0; port < 4; port++) begin
      flows[port] = new(port, 1000 + port, random);
      large_last[port] = 1'b0;
    end

    for (int index = 0; index < frames; index++) begin
      for (int port = 0; port < 4; port++) begin
        int length;
        int gap;
        length = random.chance(mix_percent) ? random.range(100, 1514) : 60;
        gap    = large_last[port] ? large_gap : 0;
        large_last[port] = length > 60;
        burst_frame(port, index, flows[port].frame_of_length(length, FLAG_ACK), 1'b0, gap);
      end
    end
    check_burst(frames, "line_rate_mix");

    for (int port = 0; port < 4; port++) begin
      send_rx(port, flows[port].frame_of_length(60, FLAG_ACK | FLAG_FIN));
    end
    stop_watch("line_rate_mix");
    finish_line_rate(frames + 1, "line_rate_mix");
    check_statistics("line_rate_mix", 4, 1'b0);
  endtask

  // 1,514-byte frames of one flow on port 0, merged into 16 KB datagrams that hold the egress
  // reader for 256 cycles each, beside one flow of minimum frames on each other port. Ports 1
  // to 3 send for as long as port 0 does.
  task automatic line_rate_jumbo();
    tcp_flow flows [4];
    int      sent [4];
    start_mixed();
    for (int port = 0; port < 4; port++) begin
      flows[port] = new(port, 1300 + port, random);
      sent[port]  = 0;
    end

    for (int index = 0; index < jumbo_frames; index++) begin
      burst_frame(0, index, flows[0].frame_of_length(1514, FLAG_ACK), 1'b0);
    end
    sent[0] = jumbo_frames;
    for (int port = 1; port < 4; port++) begin
      while (sent[port] == 0 || burst_columns[port] < burst_columns[0]) begin
        burst_frame(port, sent[port], flows[port].frame_of_length(60, FLAG_ACK), 1'b0);
        sent[port]++;
      end
    end
    check_burst(jumbo_frames, "line_rate_jumbo");

    for (int port = 0; port < 4; port++) begin
      send_rx(port, flows[port].frame_of_length(60, FLAG_ACK | FLAG_FIN));
      sent[port]++;
    end
    stop_watch("line_rate_jumbo");
    finish_ports(sent, "line_rate_jumbo");
    check_statistics("line_rate_jumbo", 4, 1'b1);
  endtask

  // The traffic of line_rate_mix with eight flows a port, one drawn for every frame
  task automatic line_rate_mix_flows();
    tcp_flow flows [4][MIX_FLOWS];
    bit      large_last [4];
    int      frames;
    frames = 2 * LINE_RATE_FRAMES;
    start_mixed();
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < MIX_FLOWS; flow++) begin
        flows[port][flow] = new(port, 1400 + MIX_FLOWS * port + flow, random);
      end
      large_last[port] = 1'b0;
    end

    for (int index = 0; index < frames; index++) begin
      for (int port = 0; port < 4; port++) begin
        int length;
        int gap;
        length = random.chance(mix_percent) ? random.range(100, 1514) : 60;
        gap    = large_last[port] ? large_gap : 0;
        large_last[port] = length > 60;
        burst_frame(port, index, flows[port][random.range(0, MIX_FLOWS - 1)].frame_of_length(length, FLAG_ACK),
                    1'b0, gap);
      end
    end
    check_burst(frames, "line_rate_mix_flows");

    // FIN frames spread out, as in line_rate_flows
    for (int flow = 0; flow < MIX_FLOWS; flow++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, flows[port][flow].frame_of_length(60, FLAG_ACK | FLAG_FIN), -1, 20);
      end
    end
    stop_watch("line_rate_mix_flows");
    finish_line_rate(frames + MIX_FLOWS, "line_rate_mix_flows");
    check_statistics("line_rate_mix_flows", 4 * MIX_FLOWS, 1'b0);
  endtask

  // Longest datagram on m_axis
  longint core_count;
  longint datagram_start;
  int     datagram_bytes;
  bit     datagram_open;
  int     longest_cycles;
  int     longest_bytes;

  initial begin
    core_count     = 0;
    datagram_open  = 1'b0;
    longest_cycles = 0;
    longest_bytes  = 0;
  end

  always @(posedge core_clk) begin
    core_count++;
    if (core_rst_n !== 1'b1) begin
      datagram_open = 1'b0;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (!datagram_open) begin
        datagram_start = core_count;
        datagram_bytes = 0;
        datagram_open  = 1'b1;
      end
      datagram_bytes += $countones(m_axis_tkeep);
      if (m_axis_tlast === 1'b1) begin
        if (int'(core_count - datagram_start) + 1 > longest_cycles) begin
          longest_cycles = int'(core_count - datagram_start) + 1;
          longest_bytes  = datagram_bytes;
        end
        datagram_open = 1'b0;
      end
    end
  end

  // The traffic of line_rate_jumbo with UDP frames on ports 1 to 3. UDP is never resident, so the
  // flow of port 0 is the only chain that pressure can flush.
  task automatic line_rate_jumbo_own();
    tcp_flow        flow;
    packet_fields_t fields [4];
    int             sent [4];
    bit [31:0]      size_flushes;
    int             payload;
    int             full_payload;
    start_mixed();
    rx_checker.order_check     = 1'b1;
    rx_checker.order_margin    = order_margin;
    rx_checker.order_inversion = 0.0;
    longest_cycles = 0;
    longest_bytes  = 0;
    flow = new(0, 1500, random);
    for (int port = 1; port < 4; port++) begin
      fields[port] = default_fields();
      fields[port].saddr = {8'd10, 8'(port), random.next()[15:0]};
      fields[port].daddr = {8'd10, 8'd202, 8'd0, 8'(port)};
      fields[port].sport = 16'(random.range(1024, 65000));
      fields[port].ip_id = random.next()[15:0];
      sent[port] = 0;
    end

    for (int index = 0; index < jumbo_frames; index++) begin
      burst_frame(0, index, flow.frame_of_length(1514, FLAG_ACK), 1'b0);
    end
    sent[0] = jumbo_frames;
    for (int port = 1; port < 4; port++) begin
      while (sent[port] == 0 || burst_columns[port] < burst_columns[0]) begin
        bytes_t body;
        body = make_payload({8'(port), 24'(sent[port])}, 18);
        burst_frame(port, sent[port], frame_from_net(ETHERTYPE_IPV4, build_udp_packet(fields[port], body)), 1'b0);
        fields[port].ip_id += 16'd1;
        sent[port]++;
      end
    end
    check_burst(jumbo_frames, "line_rate_jumbo_own");

    send_rx(0, flow.frame_of_length(60, FLAG_ACK | FLAG_FIN));
    sent[0]++;
    stop_watch("line_rate_jumbo_own");
    finish_ports(sent, "line_rate_jumbo_own");
    rx_checker.order_check = 1'b0;
    check_statistics("line_rate_jumbo_own", 1, 1'b1);

    // Only a merge up to the 16 KB limit carries as many payload bytes as full_payload
    payload      = 1514 - (14 + 20 + 4 * flow.fields.ip_option_words + 20 + tcp_option_bytes(flow.fields.tcp_options));
    full_payload = (MAX_MERGE_PAYLOAD / payload) * payload;
    apb_value(REG_FLUSH_SIZE, size_flushes);
    $display("line_rate_jumbo_own: FLUSH_SIZE +%0d, longest datagram on m_axis %0d bytes in %0d cycles, largest order inversion %0.2f ns",
             size_flushes - flushes_before[0], longest_bytes, longest_cycles, rx_checker.order_inversion);
    if (longest_bytes < full_payload) begin
      fail($sformatf("line_rate_jumbo_own: the longest datagram on m_axis held %0d bytes, under the %0d payload bytes of a 16 KB merge",
                     longest_bytes, full_payload));
    end
  endtask

  // ===========================================================================
  // Runs: m_axis held while frames cross into new pages
  // ===========================================================================

  localparam int HELD_FLOWS         = 8;
  localparam int HELD_FRAMES        = 16;
  localparam int HELD_RANDOM_FLOWS  = 4;
  localparam int HELD_RANDOM_FRAMES = 60;

  int  held_rounds;
  int  held_low_min;
  int  held_low_max;
  int  held_high;
  int  held_random_rounds;
  int  held_dropped_before [4];

  // The rounds draw from a generator of their own, so they send the same frames when the run
  // follows another test
  function automatic random_source held_source(string name);
    random_source draw;
    draw = new(64'(seed) * 64'd1000003 + 64'(name.len()) * 64'd7919 + 64'(name.getc(0)));
    return draw;
  endfunction

  task automatic held_setup();
    for (int port = 0; port < 4; port++) begin
      check_aligned(port);
      held_dropped_before[port] = rx_checker.dropped[port];
    end
    if (register_value[REG_FLOW_TIMEOUT] != 32'd8) begin
      apb_write(REG_FLOW_TIMEOUT, 32'd8);
    end
    rx_checker.drops_allowed = 1'b1;
    start_line_rate();
  endtask

  task automatic held_round_line(string what, int round, int low_ns, ref bit [31:0] no_page [4]);
    string line;
    line = "";
    for (int port = 0; port < 4; port++) begin
      bit [31:0] value;
      apb_value(port_register(port, PORT_RX_NO_PAGE), value);
      line = {line, $sformatf(" +%0d", value - no_page[port])};
      no_page[port] = value;
    end
    $display("%s round %0d: m_axis_tready low %0d ns, RX_NO_PAGE%s", what, round, low_ns, line);
  endtask

  // Every frame must leave m_axis intact or be missing and counted in RX_NO_PAGE (dropped_extra
  // bounds the frames that RX_NO_PAGE may count besides, those refused at their start and
  // discarded for an error as well), and the store must have filled at least once
  task automatic held_finish(string what, int sent [4], int dropped_extra [4]);
    string line;
    int    dropped;
    int    delivered;
    void'(rx_checker.finish());
    line      = "";
    dropped   = 0;
    delivered = 0;
    for (int port = 0; port < 4; port++) begin
      bit [31:0] no_page;
      int        lost;
      int        counted;
      apb_value(port_register(port, PORT_RX_NO_PAGE), no_page);
      lost    = rx_checker.dropped[port] - held_dropped_before[port];
      counted = int'(no_page - no_page_before[port]);
      line = {line, $sformatf(" p%0d %0d sent, %0d delivered, %0d missing, RX_NO_PAGE +%0d", port, sent[port],
                              rx_checker.delivered_frames[port] - delivered_before[port], lost, counted)};
      dropped   += lost;
      delivered += rx_checker.delivered_frames[port] - delivered_before[port];
      if (counted < lost || counted > lost + dropped_extra[port]) begin
        fail($sformatf("%s: RX_NO_PAGE of port %0d rose by %0d, but %0d frames are missing on m_axis%s", what,
                       port, counted, lost, (dropped_extra[port] > 0) ?
                       $sformatf(" and at most %0d discarded frames may count too", dropped_extra[port]) : ""));
      end
    end
    $display("%s:%s", what, line);
    if (dropped == 0) begin
      fail($sformatf("%s: no frame was refused, so the store never filled", what));
    end
    if (delivered == 0) begin
      fail($sformatf("%s: no frame was delivered", what));
    end
    check_receive_counters(1'b1);
    check_datagram_counters();
  endtask

  // In each round m_axis_tready is held low while every port receives 16 frames of its eight
  // flows at the least gap, half of them of 3,854 to 4,084 bytes, so frames that may take two
  // new pages start while the store fills. Then m_axis_tready is high until the next round.
  task automatic held_crossing();
    random_source draw;
    tcp_flow      flows [4][HELD_FLOWS];
    int           sent [4];
    int           extra [4];
    bit [31:0]    no_page [4];

    draw = held_source("held_crossing");
    held_setup();
    $display("held_crossing: %0d rounds, m_axis_tready low for %0d to %0d ns and then high for %0d ns",
             held_rounds, held_low_min, held_low_max, held_high);
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < HELD_FLOWS; flow++) begin
        flows[port][flow] = new(port, 1600 + HELD_FLOWS * port + flow, draw);
      end
      sent[port]    = 0;
      extra[port]   = 0;
      no_page[port] = no_page_before[port];
    end

    for (int round = 0; round < held_rounds; round++) begin
      string what;
      real   start;
      int    low_ns;
      what   = $sformatf("held_crossing round %0d", round);
      low_ns = draw.range(held_low_min, held_low_max);
      start  = $realtime;
      u_sink.hold_low = 1'b1;
      for (int index = 0; index < HELD_FRAMES; index++) begin
        for (int port = 0; port < 4; port++) begin
          int length;
          length = draw.chance(50) ? draw.range(3854, 4084) : draw.range(60, 654);
          burst_frame(port, index, flows[port][draw.range(0, HELD_FLOWS - 1)].frame_of_length(length, FLAG_ACK),
                      1'b0);
          sent[port]++;
        end
      end
      check_burst(HELD_FRAMES, what);
      wait_until(start + real'(low_ns));
      u_sink.hold_low = 1'b0;
      start = $realtime;
      held_round_line("held_crossing", round, low_ns, no_page);
      wait_until(start + real'(held_high));
    end

    // A FIN per flow leaves every flow's frames on m_axis
    for (int flow = 0; flow < HELD_FLOWS; flow++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, flows[port][flow].frame_of_length(60, FLAG_ACK | FLAG_FIN), -1, 20);
        sent[port]++;
      end
    end
    wait_drained(4000.0, "held_crossing");
    held_finish("held_crossing", sent, extra);
  endtask

  // Rounds of 60 frames of random kinds on random ports, one in five of up to 4,096 bytes and
  // some with a lane error or a failing TCP checksum, with m_axis_tready low for 2 to 12 us
  // in every other round. A discarded frame returns its pages while others wait for theirs.
  task automatic held_random();
    random_source   draw;
    tcp_flow        flows [4][HELD_RANDOM_FLOWS];
    packet_fields_t udp [4];
    int             sent [4];
    int             extra [4];
    bit [31:0]      no_page [4];

    draw = held_source("held_random");
    held_setup();
    $display("held_random: %0d rounds", held_random_rounds);
    for (int port = 0; port < 4; port++) begin
      for (int flow = 0; flow < HELD_RANDOM_FLOWS; flow++) begin
        flows[port][flow] = new(port, 1700 + HELD_RANDOM_FLOWS * port + flow, draw);
      end
      udp[port] = default_fields();
      udp[port].saddr = {8'd10, 8'(port), draw.next()[15:0]};
      udp[port].daddr = {8'd10, 8'd203, 8'd0, 8'(port)};
      udp[port].sport = 16'(draw.range(1024, 65000));
      udp[port].ip_id = draw.next()[15:0];
      sent[port]    = 0;
      extra[port]   = 0;
      no_page[port] = no_page_before[port];
    end

    for (int round = 0; round < held_random_rounds; round++) begin
      real start;
      int  low_ns;
      low_ns = (round % 2 == 0) ? draw.range(2000, 12000) : 0;
      start  = $realtime;
      u_sink.hold_low = (low_ns > 0);
      for (int index = 0; index < HELD_RANDOM_FRAMES; index++) begin
        frame_item frame;
        int        port;
        int        length;
        int        kind;
        int        error_at;
        port   = draw.range(0, 3);
        length = draw.chance(20) ? draw.range(60, 4096) : draw.range(60, 654);
        kind   = draw.range(0, 9);
        case (kind)
          6: begin
            frame = frame_from_net(ETHERTYPE_IPV4, build_udp_packet(udp[port],
                                   make_payload({8'(port), 24'(sent[port])}, length - 42)));
            udp[port].ip_id += 16'd1;
          end
          7: frame = frame_from_net(16'h88B5, make_payload({8'(port), 24'(sent[port])}, length - 14));
          8: frame = flows[port][draw.range(0, HELD_RANDOM_FLOWS - 1)].frame_of_length(length, FLAG_ACK | FLAG_FIN);
          9: begin
            int last;
            frame = flows[port][draw.range(0, HELD_RANDOM_FLOWS - 1)].frame_of_length(length, FLAG_ACK);
            last  = frame.data.size() - 1;
            frame.data[last] = frame.data[last] ^ 8'h01;
          end
          default: frame = flows[port][draw.range(0, HELD_RANDOM_FLOWS - 1)].frame_of_length(length,
                                                                                             draw.chance(10) ? (FLAG_ACK | FLAG_PSH) : FLAG_ACK);
        endcase
        error_at = draw.chance(4) ? draw.range(0, frame.data.size() - 1) : -1;
        if (error_at >= 0 || kind == 9) begin
          extra[port]++;
        end
        send_rx(port, frame, error_at);
        sent[port]++;
      end
      while (!rx_idle()) begin
        #10.0;
      end
      wait_until(start + real'(low_ns));
      u_sink.hold_low = 1'b0;
      if (low_ns > 0) begin
        held_round_line("held_random", round, low_ns, no_page);
      end
    end

    for (int flow = 0; flow < HELD_RANDOM_FLOWS; flow++) begin
      for (int port = 0; port < 4; port++) begin
        send_rx(port, flows[port][flow].frame_of_length(60, FLAG_ACK | FLAG_FIN), -1, 20);
        sent[port]++;
      end
    end
    wait_drained(4000.0, "held_random");
    held_finish("held_random", sent, extra);
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================

  // Counter values for the log of a failing run
  task automatic dump_counters();
    string     line;
    bit [31:0] value;
    bit        error;
    bit        aborted;
    line = "";
    for (int address = 'h008; address <= 'h028; address += 4) begin
      u_apb.transfer(1'b0, 12'(address), 32'h0, value, error, aborted);
      line = {line, $sformatf(" %03x=%0d", address, value)};
    end
    $display("counters:%s", line);
    for (int port = 0; port < 4; port++) begin
      line = "";
      for (int offset = PORT_RX_FRAMES; offset <= PORT_STATUS; offset += 4) begin
        u_apb.transfer(1'b0, port_register(port, offset), 32'h0, value, error, aborted);
        line = {line, $sformatf(" %0d", value)};
      end
      $display("port %0d rx_frames rx_errors rx_csum no_page tx_frames mtu_drops status:%s", port, line);
    end
  endtask

  task automatic finish_run();
    int total;
    void'(rx_checker.finish());
    u_sink.closed = 1'b1;
    total = bench_errors + rx_checker.errors + u_sink.errors + u_source.reset_accepts + u_apb.timeouts;
    for (int port = 0; port < 4; port++) begin
      total += tx_checkers[port].errors;
    end
    if (total > 0 && !apb_busy && presetn === 1'b1 && core_rst_n === 1'b1) begin
      dump_counters();
    end
    foreach (bench_messages[i]) begin
      $display("check: %s", bench_messages[i]);
    end
    foreach (rx_checker.messages[i]) begin
      $display("m_axis content: %s", rx_checker.messages[i]);
    end
    foreach (u_sink.messages[i]) begin
      $display("m_axis protocol: %s", u_sink.messages[i]);
    end
    for (int port = 0; port < 4; port++) begin
      foreach (tx_checkers[port].messages[i]) begin
        $display("tx lanes: %s", tx_checkers[port].messages[i]);
      end
    end
    if (u_source.reset_accepts > 0) begin
      $display("check: s_axis_tready high in %0d cycles of core reset", u_source.reset_accepts);
    end
    if (u_apb.timeouts > 0) begin
      $display("check: %0d APB accesses got no pready", u_apb.timeouts);
    end
    if (u_sink.partial_discarded > 0) begin
      $display("m_axis datagrams cut by a core reset: %0d", u_sink.partial_discarded);
    end
    if (u_sink.late_datagrams > 0) begin
      $display("datagrams on m_axis after the last check: %0d", u_sink.late_datagrams);
    end
    if (refused_first_accesses > 0) begin
      $display("APB accesses refused with pslverr while the crossing left reset: %0d", refused_first_accesses);
    end
    $display("summary %s: %0.0f ns, rx frames sent %0d/%0d/%0d/%0d, m_axis datagrams %0d (%0d frames, %0d lost in resets), tx frames %0d/%0d/%0d/%0d (%0d lost in resets), s_axis datagrams %0d",
             test_name, $realtime,
             rx_streams[0].frames_started, rx_streams[1].frames_started, rx_streams[2].frames_started,
             rx_streams[3].frames_started, u_sink.datagrams, rx_checker.frames_in_datagrams,
             rx_checker.optional_lost[0] + rx_checker.optional_lost[1] + rx_checker.optional_lost[2] +
             rx_checker.optional_lost[3],
             tx_checkers[0].matched, tx_checkers[1].matched, tx_checkers[2].matched, tx_checkers[3].matched,
             tx_checkers[0].lost + tx_checkers[1].lost + tx_checkers[2].lost + tx_checkers[3].lost,
             u_source.datagrams_accepted);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d problems)", total);
    end
    $finish;
  endtask

  // Rounds of held_crossing are cut to 3 to 6 us low and 3 us high, which is enough to fill and
  // drain the store. +held_rounds=8 +held_low_min_ns=10000 +held_low_max_ns=20000
  // +held_high_ns=20000 gives rounds of the full length, with flows leaving at their timeout.
  function automatic void read_held_parameters();
    held_rounds        = 4;
    held_low_min       = 3000;
    held_low_max       = 6000;
    held_high          = 3000;
    held_random_rounds = 16;
    void'($value$plusargs("held_rounds=%d", held_rounds));
    void'($value$plusargs("held_low_min_ns=%d", held_low_min));
    void'($value$plusargs("held_low_max_ns=%d", held_low_max));
    void'($value$plusargs("held_high_ns=%d", held_high));
    void'($value$plusargs("held_random_rounds=%d", held_random_rounds));
  endfunction

  // lossless simulates about 100 us and 8 us a round of line_rate_shared, and prefetch_gap,
  // line_rate_mix and line_rate_mix_flows up to about 40 us
  function automatic real watchdog_of(string name);
    int rounds;
    rounds = SHARED_ROUNDS;
    void'($value$plusargs("shared_rounds=%d", rounds));
    read_held_parameters();
    case (name)
      "line_rate_mix", "line_rate_mix_flows", "prefetch_gap": return 60000.0;
      "lossless":         return 160000.0 + 12000.0 * rounds;
      "line_rate_shared": return 10000.0 + 12000.0 * rounds;
      "held_crossing":    return 20000.0 + real'(held_rounds * (held_low_max + held_high + 2000));
      "held_random":      return 20000.0 + real'(held_random_rounds * 9000);
      default:            return 40000.0;
    endcase
  endfunction

  // +then=NAME runs a second test after the first in the same simulation
  initial begin
    real   limit;
    string name;
    string then_name;
    name      = "";
    then_name = "";
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("then=%s", then_name));
    limit = watchdog_of(name) + ((then_name != "") ? watchdog_of(then_name) : 0.0);
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, limit));
    finish_run();
  end

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = plusarg_seed();
    // Rounds of 400 frames per port at line rate
    flow_rounds = 3;
    udp_rounds  = 6;
    void'($value$plusargs("rounds=%d", flow_rounds));
    void'($value$plusargs("rounds=%d", udp_rounds));
    shared_rounds = SHARED_ROUNDS;
    void'($value$plusargs("shared_rounds=%d", shared_rounds));
    // Widest descriptor order swap between ports allowed within one flow, in ns
    order_margin = 10.0;
    void'($value$plusargs("order_margin_ns=%f", order_margin));
    // Shares of large frames in percent (padded, then of line_rate_mix), idle columns after each
    // large frame, and the 1,514-byte frames of line_rate_jumbo
    large_percent = (test_name == "prefetch_gap" || test_name == "lossless") ? 20 : 2;
    large_gap     = 0;
    mix_percent   = 2;
    jumbo_frames  = 66;
    void'($value$plusargs("large_percent=%d", large_percent));
    void'($value$plusargs("mix_percent=%d", mix_percent));
    void'($value$plusargs("jumbo_frames=%d", jumbo_frames));
    void'($value$plusargs("large_gap=%d", large_gap));
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    rx_checker = new();
    for (int port = 0; port < 4; port++) begin
      rx_streams[port]  = new(port, rx_checker);
      tx_checkers[port] = new(port);
      tx_checkers[port].trace = $test$plusargs("trace_tx");
    end
    source = new(random);
    bench_errors = 0;
    apb_busy     = 1'b0;
    traffic_on   = 1'b0;
    core_resets  = 0;
    core_release_time = 0.0;
    refused_first_accesses = 0;
    reset_register_model();
    apply_port_config();
    clear_expected_counts();

    read_held_parameters();

    initial_reset();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      run_test(then_name);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload":            test_workload();
      "reset_each":          test_reset_each();
      "reset_min":           test_reset_min();
      "reset_apb":           test_reset_apb();
      "min_frames":          test_min_frames();
      "errors":              test_errors();
      "review_pipeline":     test_review_pipeline();
      "review_flows":        test_review_flows();
      "review_lanes":        test_review_lanes();
      "review_merge":        test_review_merge();
      "long_headers":        test_long_headers();
      "lossless":            test_lossless();
      "line_rate_tcp":       line_rate_tcp();
      "line_rate_flows":     line_rate_flows();
      "line_rate_udp":       line_rate_udp();
      "tx_reset_headerless": tx_reset_headerless();
      "release_pairs":       release_pairs();
      "line_rate_mix":       line_rate_mix();
      "line_rate_jumbo":     line_rate_jumbo();
      "line_rate_mix_flows": line_rate_mix_flows();
      "line_rate_jumbo_own": line_rate_jumbo_own();
      "prefetch_gap":        prefetch_gap();
      "line_rate_shared":    line_rate_shared();
      "held_crossing":       held_crossing();
      "held_random":         held_random();
      default:               fail($sformatf("unknown test %s", name));
    endcase
  endtask


endmodule
