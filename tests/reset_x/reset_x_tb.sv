// ---------------------------------------------------------------------------
// reset_x_tb.sv
// Four-state check of control outputs after reset
// ---------------------------------------------------------------------------

module reset_x_tb;

  // ===========================================================================
  // Timing
  // ===========================================================================

  localparam real CORE_PERIOD_NS    = 1.0;
  localparam real LANE_PERIOD_NS    = 1.28;
  localparam real APB_PERIOD_NS     = 10.0;
  localparam real CORE_RESET_MIN_NS = 40.0;
  localparam real APB_RESET_MIN_NS  = 40.0;
  localparam real LANE_RESET_MIN_NS = 5.12;
  localparam int  APB_CYCLES        = 300;

  localparam logic [35:0] IDLE_WORD = {4'hF, 32'h07070707};
  localparam logic [31:0] ID_VALUE  = 32'h1B0E0100;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic core_clk = 1'b0;
  logic pclk     = 1'b0;
  logic core_rst_n;
  logic presetn;
  logic rx_rst_n [4];
  logic tx_rst_n [4];
  logic rx_fclk  [4][4];
  logic tx_clk   [4];

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD_NS / 2.0) pclk = ~pclk;

  // Lane clocks start at spread phases so that no two domains share edges
  for (genvar port = 0; port < 4; port++) begin : g_clock
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      initial begin
        rx_fclk[port][lane] = 1'b0;
        #(0.07 * (4 * port + lane) + 0.031);
        forever #(LANE_PERIOD_NS / 2.0) rx_fclk[port][lane] = ~rx_fclk[port][lane];
      end
    end

    initial begin
      tx_clk[port] = 1'b0;
      #(0.23 * port + 0.113);
      forever #(LANE_PERIOD_NS / 2.0) tx_clk[port] = ~tx_clk[port];
    end
  end

  // ===========================================================================
  // Inputs held known
  // ===========================================================================

  logic [511:0] s_axis_tdata  = '0;
  logic [63:0]  s_axis_tkeep  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic [1:0]   s_axis_tdest  = 2'd0;
  logic         m_axis_tready = 1'b1;
  logic         psel          = 1'b0;
  logic         penable       = 1'b0;
  logic         pwrite        = 1'b0;
  logic [11:0]  paddr         = '0;
  logic [31:0]  pwdata        = '0;
  logic         scan_en       = 1'b0;
  logic [35:0]  scan_in       = '0;

  // ===========================================================================
  // Outputs
  // ===========================================================================

  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tdest;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [35:0]  scan_out;
  logic         tx_fclk [4][4];
  logic [35:0]  tx_data [4][4];

  // ===========================================================================
  // Design
  // ===========================================================================

  ipoib_bridge dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),

    .p0_rx_fclk_0  (rx_fclk[0][0]),
    .p0_rx_fclk_1  (rx_fclk[0][1]),
    .p0_rx_fclk_2  (rx_fclk[0][2]),
    .p0_rx_fclk_3  (rx_fclk[0][3]),
    .p0_rx_data_0  (IDLE_WORD),
    .p0_rx_data_1  (IDLE_WORD),
    .p0_rx_data_2  (IDLE_WORD),
    .p0_rx_data_3  (IDLE_WORD),
    .p0_rx_rst_n   (rx_rst_n[0]),
    .p0_tx_clk     (tx_clk[0]),
    .p0_tx_rst_n   (tx_rst_n[0]),
    .p0_tx_fclk_0  (tx_fclk[0][0]),
    .p0_tx_fclk_1  (tx_fclk[0][1]),
    .p0_tx_fclk_2  (tx_fclk[0][2]),
    .p0_tx_fclk_3  (tx_fclk[0][3]),
    .p0_tx_data_0  (tx_data[0][0]),
    .p0_tx_data_1  (tx_data[0][1]),
    .p0_tx_data_2  (tx_data[0][2]),
    .p0_tx_data_3  (tx_data[0][3]),

    .p1_rx_fclk_0  (rx_fclk[1][0]),
    .p1_rx_fclk_1  (rx_fclk[1][1]),
    .p1_rx_fclk_2  (rx_fclk[1][2]),
    .p1_rx_fclk_3  (rx_fclk[1][3]),
    .p1_rx_data_0  (IDLE_WORD),
    .p1_rx_data_1  (IDLE_WORD),
    .p1_rx_data_2  (IDLE_WORD),
    .p1_rx_data_3  (IDLE_WORD),
    .p1_rx_rst_n   (rx_rst_n[1]),
    .p1_tx_clk     (tx_clk[1]),
    .p1_tx_rst_n   (tx_rst_n[1]),
    .p1_tx_fclk_0  (tx_fclk[1][0]),
    .p1_tx_fclk_1  (tx_fclk[1][1]),
    .p1_tx_fclk_2  (tx_fclk[1][2]),
    .p1_tx_fclk_3  (tx_fclk[1][3]),
    .p1_tx_data_0  (tx_data[1][0]),
    .p1_tx_data_1  (tx_data[1][1]),
    .p1_tx_data_2  (tx_data[1][2]),
    .p1_tx_data_3  (tx_data[1][3]),

    .p2_rx_fclk_0  (rx_fclk[2][0]),
    .p2_rx_fclk_1  (rx_fclk[2][1]),
    .p2_rx_fclk_2  (rx_fclk[2][2]),
    .p2_rx_fclk_3  (rx_fclk[2][3]),
    .p2_rx_data_0  (IDLE_WORD),
    .p2_rx_data_1  (IDLE_WORD),
    .p2_rx_data_2  (IDLE_WORD),
    .p2_rx_data_3  (IDLE_WORD),
    .p2_rx_rst_n   (rx_rst_n[2]),
    .p2_tx_clk     (tx_clk[2]),
    .p2_tx_rst_n   (tx_rst_n[2]),
    .p2_tx_fclk_0  (tx_fclk[2][0]),
    .p2_tx_fclk_1  (tx_fclk[2][1]),
    .p2_tx_fclk_2  (tx_fclk[2][2]),
    .p2_tx_fclk_3  (tx_fclk[2][3]),
    .p2_tx_data_0  (tx_data[2][0]),
    .p2_tx_data_1  (tx_data[2][1]),
    .p2_tx_data_2  (tx_data[2][2]),
    .p2_tx_data_3  (tx_data[2][3]),

    .p3_rx_fclk_0  (rx_fclk[3][0]),
    .p3_rx_fclk_1  (rx_fclk[3][1]),
    .p3_rx_fclk_2  (rx_fclk[3][2]),
    .p3_rx_fclk_3  (rx_fclk[3][3]),
    .p3_rx_data_0  (IDLE_WORD),
    .p3_rx_data_1  (IDLE_WORD),
    .p3_rx_data_2  (IDLE_WORD),
    .p3_rx_data_3  (IDLE_WORD),
    .p3_rx_rst_n   (rx_rst_n[3]),
    .p3_tx_clk     (tx_clk[3]),
    .p3_tx_rst_n   (tx_rst_n[3]),
    .p3_tx_fclk_0  (tx_fclk[3][0]),
    .p3_tx_fclk_1  (tx_fclk[3][1]),
    .p3_tx_fclk_2  (tx_fclk[3][2]),
    .p3_tx_fclk_3  (tx_fclk[3][3]),
    .p3_tx_data_0  (tx_data[3][0]),
    .p3_tx_data_1  (tx_data[3][1]),
    .p3_tx_data_2  (tx_data[3][2]),
    .p3_tx_data_3  (tx_data[3][3]),

    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),

    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),

    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Checked groups
  // ===========================================================================

  localparam int GROUPS = 17;
  localparam int WIDTH  = 128;

  logic [WIDTH-1:0] observed [GROUPS];
  string            group_name [GROUPS];

  assign observed[0] = WIDTH'(s_axis_tready);
  assign observed[1] = WIDTH'(m_axis_tvalid);
  assign observed[2] = WIDTH'(m_axis_tlast);
  assign observed[3] = WIDTH'({pready, pslverr});
  assign observed[4] = WIDTH'(prdata);

  // Forwarded clocks and lane control flags, then the whole lane words
  for (genvar port = 0; port < 4; port++) begin : g_groups
    assign observed[5 + port] = WIDTH'({tx_fclk[port][0], tx_fclk[port][1], tx_fclk[port][2], tx_fclk[port][3],
                                        tx_data[port][0][35:32], tx_data[port][1][35:32],
                                        tx_data[port][2][35:32], tx_data[port][3][35:32]});
    assign observed[9 + port] = WIDTH'({tx_data[port][0], tx_data[port][1], tx_data[port][2], tx_data[port][3]});
  end

  // Core-side controls of each partition, read in place
  assign observed[13] = WIDTH'({dut.u_port0.rxs_valid, dut.u_port0.rxs_first, dut.u_port0.rxs_last,
                                dut.u_port0.rxs_err, dut.u_port0.txs_ready, dut.u_port0.stat_rx_frame,
                                dut.u_port0.stat_rx_error, dut.u_port0.stat_rx_csum_error,
                                dut.u_port0.stat_rx_aligned, dut.u_port0.stat_tx_frame});
  assign observed[14] = WIDTH'({dut.u_port1.rxs_valid, dut.u_port1.rxs_first, dut.u_port1.rxs_last,
                                dut.u_port1.rxs_err, dut.u_port1.txs_ready, dut.u_port1.stat_rx_frame,
                                dut.u_port1.stat_rx_error, dut.u_port1.stat_rx_csum_error,
                                dut.u_port1.stat_rx_aligned, dut.u_port1.stat_tx_frame});
  assign observed[15] = WIDTH'({dut.u_port2.rxs_valid, dut.u_port2.rxs_first, dut.u_port2.rxs_last,
                                dut.u_port2.rxs_err, dut.u_port2.txs_ready, dut.u_port2.stat_rx_frame,
                                dut.u_port2.stat_rx_error, dut.u_port2.stat_rx_csum_error,
                                dut.u_port2.stat_rx_aligned, dut.u_port2.stat_tx_frame});
  assign observed[16] = WIDTH'({dut.u_port3.rxs_valid, dut.u_port3.rxs_first, dut.u_port3.rxs_last,
                                dut.u_port3.rxs_err, dut.u_port3.txs_ready, dut.u_port3.stat_rx_frame,
                                dut.u_port3.stat_rx_error, dut.u_port3.stat_rx_csum_error,
                                dut.u_port3.stat_rx_aligned, dut.u_port3.stat_tx_frame});

  initial begin
    group_name[0]  = "s_axis_tready";
    group_name[1]  = "m_axis_tvalid";
    group_name[2]  = "m_axis_tlast";
    group_name[3]  = "pready, pslverr";
    group_name[4]  = "prdata (STATUS and ID reads)";
    for (int port = 0; port < 4; port++) begin
      group_name[5 + port]  = $sformatf("p%0d_tx_fclk_*, p%0d_tx_data_*[35:32]", port, port);
      group_name[9 + port]  = $sformatf("p%0d_tx_data_* idle words", port);
      group_name[13 + port] = $sformatf("u_port%0d rxs, txs_ready and stat controls", port);
    end
  end

  // ===========================================================================
  // Sampling
  // ===========================================================================

  bit  checking = 1'b0;
  int  samples      [GROUPS];
  int  unknown      [GROUPS];
  real first_time   [GROUPS];

  // Both core edges sample every group, so each lane and APB edge is followed within 0.5 ns
  always @(posedge core_clk or negedge core_clk) begin
    if (checking) begin
      for (int group = 0; group < GROUPS; group++) begin
        samples[group]++;
        if ($isunknown(observed[group])) begin
          if (unknown[group] == 0) begin
            first_time[group] = $realtime;
          end
          unknown[group]++;
        end
      end
    end
  end

  // ===========================================================================
  // APB reads
  // ===========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    int waited;
    @(posedge pclk);
    #1.0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waited  = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 64);
    value = prdata;
    error = (pready !== 1'b1) ? 1'b1 : pslverr;
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = '0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int passed = 0;
  int failed = 0;

  task automatic verdict(bit ok, string text);
    if (ok) begin
      passed++;
      $display("PASS  %s", text);
    end else begin
      failed++;
      $display("FAIL  %s", text);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    bit          reads_ok;

    // Every reset from time zero, each for its minimum length
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    for (int port = 0; port < 4; port++) begin
      rx_rst_n[port] = 1'b0;
      tx_rst_n[port] = 1'b0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      samples[group] = 0;
      unknown[group] = 0;
    end

    #(LANE_RESET_MIN_NS);
    for (int port = 0; port < 4; port++) begin
      rx_rst_n[port] = 1'b1;
      tx_rst_n[port] = 1'b1;
    end
    #(CORE_RESET_MIN_NS - LANE_RESET_MIN_NS);
    core_rst_n = 1'b1;
    #(APB_RESET_MIN_NS - CORE_RESET_MIN_NS);
    presetn  = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.2f ns; sampling for %0d pclk cycles", $realtime, APB_CYCLES);

    // Idle, then the ID and every STATUS register
    repeat (APB_CYCLES) @(posedge pclk);
    apb_read(12'h000, value, error);
    reads_ok = (error === 1'b0) && (value === ID_VALUE);
    $display("ID reads %08h, pslverr %b", value, error);
    for (int port = 0; port < 4; port++) begin
      apb_read(12'(12'h100 + 12'h40 * port + 12'h30), value, error);
      reads_ok = reads_ok && (error === 1'b0) && !$isunknown(value);
      $display("STATUS of port %0d reads %08h, pslverr %b", port, value, error);
    end
    repeat (20) @(posedge pclk);
    checking = 1'b0;

    // Verdict per group
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown[group] == 0) begin
        verdict(samples[group] > 0, $sformatf("%-44s %0d samples", group_name[group], samples[group]));
      end else begin
        verdict(1'b0, $sformatf("%-44s unknown in %0d of %0d samples, first at %0.2f ns", group_name[group],
                                unknown[group], samples[group], first_time[group]));
      end
    end
    verdict(reads_ok, "APB reads of ID and STATUS after reset");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
