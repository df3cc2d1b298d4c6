// ---------------------------------------------------------------------------
// apb_regs_tb.sv
// Unit test of the APB register block
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module apb_regs_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic pclk       = 1'b0;
  logic core_clk   = 1'b0;
  logic presetn    = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    forever #5000 pclk = ~pclk;
  end

  initial begin
    #137;
    forever #500 core_clk = ~core_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_rst_sync_n;
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic [15:0]      cfg_flow_timeout;
  logic [3:0][11:0] cfg_mtu;
  logic [3:0][11:0] cfg_mss;
  logic [3:0][47:0] cfg_mac_da;
  logic [3:0][47:0] cfg_mac_sa;

  logic [3:0] stat_rx_frame       = '0;
  logic [3:0] stat_rx_error       = '0;
  logic [3:0] stat_rx_csum_error  = '0;
  logic [3:0] stat_rx_aligned     = '0;
  logic [3:0] stat_tx_frame       = '0;
  logic [3:0] stat_rx_no_page     = '0;
  logic [3:0] stat_tx_mtu_drop    = '0;
  logic       stat_s_datagram     = 1'b0;
  logic       stat_m_datagram     = 1'b0;
  logic [4:0] stat_m_frames       = '0;
  logic       stat_flush_size     = 1'b0;
  logic       stat_flush_gap      = 1'b0;
  logic       stat_flush_nonmerge = 1'b0;
  logic       stat_flush_pressure = 1'b0;
  logic       stat_flush_timeout  = 1'b0;
  logic [5:0] pages_free          = 6'd32;

  sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  apb_regs u_apb_regs (
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  core_regs u_core_regs (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .cfg_flow_timeout    (cfg_flow_timeout),
    .cfg_mtu             (cfg_mtu),
    .cfg_mss             (cfg_mss),
    .cfg_mac_da          (cfg_mac_da),
    .cfg_mac_sa          (cfg_mac_sa),
    .stat_rx_frame       (stat_rx_frame),
    .stat_rx_error       (stat_rx_error),
    .stat_rx_csum_error  (stat_rx_csum_error),
    .stat_rx_aligned     (stat_rx_aligned),
    .stat_tx_frame       (stat_tx_frame),
    .stat_rx_no_page     (stat_rx_no_page),
    .stat_tx_mtu_drop    (stat_tx_mtu_drop),
    .stat_s_datagram     (stat_s_datagram),
    .stat_m_datagram     (stat_m_datagram),
    .stat_m_frames       (stat_m_frames),
    .stat_flush_size     (stat_flush_size),
    .stat_flush_gap      (stat_flush_gap),
    .stat_flush_nonmerge (stat_flush_nonmerge),
    .stat_flush_pressure (stat_flush_pressure),
    .stat_flush_timeout  (stat_flush_timeout),
    .pages_free          (pages_free)
  );

  // ===========================================================================
  // Checks and APB master
  // ===========================================================================

  int errors = 0;
  int fault  = 0;
  int core_accesses = 0;
  int cut_accesses  = 0;

  always @(posedge core_clk) begin
    if (reg_valid) begin
      core_accesses++;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    @(posedge pclk);
    penable <= 1'b1;
    cycles = 0;
    // The master is reset with the slave and drops the access
    do begin
      @(posedge pclk or negedge presetn);
      cycles++;
    end while (!pready && cycles < 100 && presetn);
    if (!presetn) begin
      read_data = 32'd0;
      error     = 1'b1;
    end else begin
      if (!pready) begin
        fail($sformatf("no pready at %h", address));
      end
      read_data = prdata;
      error     = pslverr;
    end
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (fault == 1 && address == 12'h000) begin
      expected = expected ^ 32'd1;
    end
    if (error || value !== expected) begin
      fail($sformatf("read %h gave %h error %b, expected %h", address, value, error, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] value;
    logic        error;
    apb_access(1'b1, address, data, value, error);
    if (error !== expect_error || value !== 32'd0) begin
      fail($sformatf("write %h gave error %b data %h, expected error %b", address, error, value, expect_error));
    end
  endtask

  task automatic expect_read_error(input logic [11:0] address);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (!error || value !== 32'd0) begin
      fail($sformatf("read %h gave %h error %b, expected an error", address, value, error));
    end
  endtask

  function automatic logic [11:0] port_address(input int port, input int offset);
    return 12'h100 + 12'(port * 'h40) + 12'(offset);
  endfunction

  task automatic pulse_events(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      stat_rx_frame       <= 4'b0001;
      stat_rx_error       <= 4'b0010;
      stat_rx_csum_error  <= 4'b0100;
      stat_tx_frame       <= 4'b1000;
      stat_rx_no_page     <= 4'b0011;
      stat_tx_mtu_drop    <= 4'b1100;
      stat_s_datagram     <= 1'b1;
      stat_m_datagram     <= 1'b1;
      stat_m_frames       <= 5'd3;
      stat_flush_size     <= 1'b1;
      stat_flush_gap      <= i[0];
      stat_flush_nonmerge <= 1'b1;
      stat_flush_pressure <= i[1];
      stat_flush_timeout  <= 1'b1;
      @(posedge core_clk);
      stat_rx_frame       <= '0;
      stat_rx_error       <= '0;
      stat_rx_csum_error  <= '0;
      stat_tx_frame       <= '0;
      stat_rx_no_page     <= '0;
      stat_tx_mtu_drop    <= '0;
      stat_s_datagram     <= 1'b0;
      stat_m_datagram     <= 1'b0;
      stat_m_frames       <= '0;
      stat_flush_size     <= 1'b0;
      stat_flush_gap      <= 1'b0;
      stat_flush_nonmerge <= 1'b0;
      stat_flush_pressure <= 1'b0;
      stat_flush_timeout  <= 1'b0;
    end
  endtask

  task automatic check_defaults();
    expect_read(12'h000, 32'h1B0E_0100);
    expect_read(12'h004, 32'd8);
    expect_read(12'h008, 32'd32);
    for (int offset = 'h0C; offset <= 'h28; offset += 4) begin
      expect_read(12'(offset), 32'd0);
    end
    for (int port = 0; port < 4; port++) begin
      for (int offset = 0; offset <= 'h0C; offset += 4) begin
        expect_read(port_address(port, offset), 32'd0);
      end
      expect_read(port_address(port, 'h10), 32'd1500);
      expect_read(port_address(port, 'h14), 32'd1460);
      for (int offset = 'h18; offset <= 'h30; offset += 4) begin
        expect_read(port_address(port, offset), 32'd0);
      end
      if (cfg_mtu[port] != 12'd1500 || cfg_mss[port] != 12'd1460 || cfg_mac_da[port] != '0 || cfg_mac_sa[port] != '0) begin
        fail($sformatf("port %0d configuration outputs not at reset values", port));
      end
    end
    if (cfg_flow_timeout != 16'd8) begin
      fail("cfg_flow_timeout not at reset value");
    end
  endtask

  // A reset pulse of the minimum length, asserted a given time into an access
  task automatic reset_in_access(input logic core_side, input int delay_ps);
    logic [31:0] value;
    logic        error;
    int          accesses_before;
    longint      reset_time;
    longint      end_time;
    accesses_before = core_accesses;
    reset_time = 0;
    end_time   = 0;
    fork
      begin
        apb_access(1'b1, port_address(1, 'h00), 32'hA5A5_0000 + 32'(delay_ps), value, error);
        end_time = $time;
      end
      begin
        #(delay_ps);
        reset_time = $time;
        if (core_side) begin
          core_rst_n = 1'b0;
        end else begin
          presetn = 1'b0;
        end
        #40000;
        core_rst_n = 1'b1;
        presetn    = 1'b1;
      end
    join
    // The response is fixed one pclk cycle before pready is sampled
    if (core_side && end_time != 0 && reset_time < end_time - 10000) begin
      cut_accesses++;
      if (!error) begin
        fail($sformatf("access cut by core reset at %0d ps ended without error", delay_ps));
      end
    end
    if (core_accesses - accesses_before > 1) begin
      fail($sformatf("access cut by reset at %0d ps reached the core %0d times", delay_ps, core_accesses - accesses_before));
    end
    accesses_before = core_accesses;
    #(300 * 1000);
    if (core_accesses != accesses_before) begin
      fail($sformatf("reset at %0d ps was followed by a spurious core access", delay_ps));
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] value;
    logic        error;
    int          first_ok;

    void'($value$plusargs("fault=%d", fault));

    #40000;
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    #20000;

    // reset values and read-only map
    check_defaults();
    expect_write(12'h000, 32'hFFFF_FFFF, 1'b1);
    expect_write(12'h008, 32'd1, 1'b1);
    expect_write(port_address(2, 'h18), 32'd1, 1'b1);
    expect_write(port_address(2, 'h30), 32'd1, 1'b1);
    expect_read(12'h000, 32'h1B0E_0100);
    expect_read(port_address(2, 'h18), 32'd0);
    expect_read_error(12'h02C);
    expect_read_error(12'h0FC);
    expect_read_error(port_address(0, 'h34));
    expect_read_error(port_address(3, 'h3C));
    expect_read_error(12'h200);
    expect_read_error(12'hFFC);
    expect_write(12'h040, 32'd1, 1'b1);

    // byte lanes are ignored
    expect_read(12'h003, 32'h1B0E_0100);

    // MAC addresses
    for (int port = 0; port < 4; port++) begin
      expect_write(port_address(port, 'h00), 32'h1111_0000 + 32'(port), 1'b0);
      expect_write(port_address(port, 'h04), 32'hFFFF_2200 + 32'(port), 1'b0);
      expect_write(port_address(port, 'h08), 32'h3333_0000 + 32'(port), 1'b0);
      expect_write(port_address(port, 'h0C), 32'hFFFF_4400 + 32'(port), 1'b0);
    end
    for (int port = 0; port < 4; port++) begin
      expect_read(port_address(port, 'h00), 32'h1111_0000 + 32'(port));
      expect_read(port_address(port, 'h04), 32'h0000_2200 + 32'(port));
      expect_read(port_address(port, 'h08), 32'h3333_0000 + 32'(port));
      expect_read(port_address(port, 'h0C), 32'h0000_4400 + 32'(port));
      if (cfg_mac_da[port] != {16'h2200 + 16'(port), 32'h1111_0000 + 32'(port)}
          || cfg_mac_sa[port] != {16'h4400 + 16'(port), 32'h3333_0000 + 32'(port)}) begin
        fail($sformatf("port %0d MAC outputs %h %h", port, cfg_mac_da[port], cfg_mac_sa[port]));
      end
    end

    // MTU clamp and effective MSS
    expect_write(port_address(0, 'h10), 32'd5000, 1'b0);
    expect_read(port_address(0, 'h10), 32'd4000);
    expect_write(port_address(0, 'h10), 32'h0000_1000, 1'b0);
    expect_read(port_address(0, 'h10), 32'd4000);
    expect_write(port_address(0, 'h10), 32'h8000_0100, 1'b0);
    expect_read(port_address(0, 'h10), 32'd4000);
    expect_write(port_address(1, 'h10), 32'd10, 1'b0);
    expect_read(port_address(1, 'h10), 32'd68);
    expect_write(port_address(2, 'h10), 32'd2000, 1'b0);
    expect_read(port_address(2, 'h10), 32'd2000);
    expect_write(port_address(3, 'h10), 32'd4000, 1'b0);
    expect_write(port_address(0, 'h14), 32'd9000, 1'b0);
    expect_read(port_address(0, 'h14), 32'd9000 & 32'hFFF);
    expect_write(port_address(2, 'h14), 32'd1999, 1'b0);
    expect_write(port_address(3, 'h14), 32'd3, 1'b0);
    if (cfg_mtu[0] != 12'd4000 || cfg_mtu[1] != 12'd68 || cfg_mtu[2] != 12'd2000 || cfg_mtu[3] != 12'd4000) begin
      fail($sformatf("cfg_mtu %p", cfg_mtu));
    end
    // port 0: MSS 808 below MTU-40; port 1: 1460 over 28; port 2: 1999 over 1960; port 3: 3 up to 8
    if (cfg_mss[0] != 12'd808 || cfg_mss[1] != 12'd28 || cfg_mss[2] != 12'd1960 || cfg_mss[3] != 12'd8) begin
      fail($sformatf("cfg_mss %p", cfg_mss));
    end

    // flow timeout
    expect_write(12'h004, 32'h0001_2345, 1'b0);
    expect_read(12'h004, 32'h0000_2345);
    if (cfg_flow_timeout != 16'h2345) begin
      fail("cfg_flow_timeout after write");
    end
    expect_write(12'h004, 32'd0, 1'b0);
    expect_read(12'h004, 32'd0);
    if (cfg_flow_timeout != 16'd1) begin
      fail("a flow timeout of zero must act as one");
    end

    // counters and levels
    pulse_events(7);
    pages_free      = 6'd17;
    stat_rx_aligned = 4'b0101;
    #20000;
    expect_read(12'h008, 32'd17);
    expect_read(12'h00C, 32'd7);
    expect_read(12'h010, 32'd21);
    expect_read(12'h014, 32'd7);
    expect_read(12'h018, 32'd3);
    expect_read(12'h01C, 32'd7);
    expect_read(12'h020, 32'd3);
    expect_read(12'h024, 32'd7);
    expect_read(12'h028, 32'd7);
    for (int port = 0; port < 4; port++) begin
      expect_read(port_address(port, 'h18), port == 0 ? 32'd7 : 32'd0);
      expect_read(port_address(port, 'h1C), port == 1 ? 32'd7 : 32'd0);
      expect_read(port_address(port, 'h20), port == 2 ? 32'd7 : 32'd0);
      expect_read(port_address(port, 'h24), port <= 1 ? 32'd7 : 32'd0);
      expect_read(port_address(port, 'h28), port == 3 ? 32'd7 : 32'd0);
      expect_read(port_address(port, 'h2C), port >= 2 ? 32'd7 : 32'd0);
      expect_read(port_address(port, 'h30), (port % 2 == 0) ? 32'd1 : 32'd0);
    end

    // presetn alone keeps the configuration and counters
    for (int delay = 1000; delay < 200000; delay += 9700) begin
      reset_in_access(1'b0, delay);
      expect_read(12'h00C, 32'd7);
    end
    expect_read(port_address(2, 'h10), 32'd2000);
    expect_read(12'h004, 32'd0);

    // access in the first cycle after presetn
    @(posedge pclk);
    presetn = 1'b0;
    #40000;
    presetn = 1'b1;
    expect_read(12'h000, 32'h1B0E_0100);

    // core reset alone ends the access in flight and clears the core side
    pages_free      = 6'd32;
    stat_rx_aligned = 4'b0000;
    for (int delay = 1000; delay < 200000; delay += 9700) begin
      reset_in_access(1'b1, delay);
    end
    first_ok = 0;
    @(posedge pclk);
    core_rst_n = 1'b0;
    #40000;
    core_rst_n = 1'b1;
    apb_access(1'b0, 12'h000, 32'd0, value, error);
    if (!error && value !== 32'h1B0E_0100) begin
      fail("first access after core reset returned wrong data");
    end
    check_defaults();

    // both resets together
    #3333;
    presetn    = 1'b0;
    core_rst_n = 1'b0;
    #40000;
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    expect_read(12'h000, 32'h1B0E_0100);

    // counters across the carry between their halves, read while counting
    fork
      pulse_events(65600);
      begin
        logic [31:0] previous;
        previous = 0;
        for (int i = 0; i < 400; i++) begin
          apb_access(1'b0, 12'h010, 32'd0, value, error);
          if (error || value < previous || value > 32'd196800) begin
            fail($sformatf("M_FRAMES read %0d after %0d while counting", value, previous));
          end
          previous = value;
        end
      end
    join
    #20000;
    expect_read(12'h00C, 32'd65600);
    expect_read(12'h010, 32'd196800);
    expect_read(12'h014, 32'd65600);
    expect_read(12'h018, 32'd32800);
    expect_read(12'h020, 32'd32800);
    expect_read(12'h028, 32'd65600);
    expect_read(port_address(0, 'h18), 32'd65600);
    expect_read(port_address(1, 'h1C), 32'd65600);
    expect_read(port_address(3, 'h2C), 32'd65600);

    $display("accesses cut by core reset: %0d", cut_accesses);
    if (cut_accesses < 3) begin
      fail("too few accesses were cut by a core reset");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(600_000 * 1000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
