// ---------------------------------------------------------------------------
// core_regs.sv
// Configuration registers and statistics counters
// ---------------------------------------------------------------------------

module core_regs (
  input  logic             core_clk,
  input  logic             core_rst_n,

  // Register access from the APB crossing
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  // Configuration
  output logic [15:0]      cfg_flow_timeout,
  output logic [3:0][11:0] cfg_mtu,
  output logic [3:0][11:0] cfg_mss,
  output logic [3:0][47:0] cfg_mac_da,
  output logic [3:0][47:0] cfg_mac_sa,

  // Port events
  input  logic [3:0]       stat_rx_frame,
  input  logic [3:0]       stat_rx_error,
  input  logic [3:0]       stat_rx_csum_error,
  input  logic [3:0]       stat_rx_aligned,
  input  logic [3:0]       stat_tx_frame,
  input  logic [3:0]       stat_rx_no_page,
  input  logic [3:0]       stat_tx_mtu_drop,

  // Block events
  input  logic             stat_s_datagram,
  input  logic             stat_m_datagram,
  input  logic [7:0]       stat_m_frames,
  input  logic             stat_flush_size,
  input  logic             stat_flush_gap,
  input  logic             stat_flush_nonmerge,
  input  logic             stat_flush_pressure,
  input  logic             stat_flush_timeout,
  input  logic [5:0]       pages_free
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [31:0] BLOCK_ID = 32'h1B0E_0100;

  // Word addresses of block registers
  localparam logic [3:0] ADDR_ID             = 4'd0;
  localparam logic [3:0] ADDR_FLOW_TIMEOUT   = 4'd1;
  localparam logic [3:0] ADDR_PAGES_FREE     = 4'd2;
  localparam logic [3:0] ADDR_M_DATAGRAMS    = 4'd3;
  localparam logic [3:0] ADDR_M_FRAMES       = 4'd4;
  localparam logic [3:0] ADDR_FLUSH_SIZE     = 4'd5;
  localparam logic [3:0] ADDR_FLUSH_GAP      = 4'd6;
  localparam logic [3:0] ADDR_FLUSH_NONMERGE = 4'd7;
  localparam logic [3:0] ADDR_FLUSH_PRESSURE = 4'd8;
  localparam logic [3:0] ADDR_FLUSH_TIMEOUT  = 4'd9;
  localparam logic [3:0] ADDR_S_DATAGRAMS    = 4'd10;

  // Word offsets of port registers
  localparam logic [3:0] ADDR_DA_LO          = 4'd0;
  localparam logic [3:0] ADDR_DA_HI          = 4'd1;
  localparam logic [3:0] ADDR_SA_LO          = 4'd2;
  localparam logic [3:0] ADDR_SA_HI          = 4'd3;
  localparam logic [3:0] ADDR_MTU            = 4'd4;
  localparam logic [3:0] ADDR_MSS            = 4'd5;
  localparam logic [3:0] ADDR_RX_FRAMES      = 4'd6;
  localparam logic [3:0] ADDR_RX_ERRORS      = 4'd7;
  localparam logic [3:0] ADDR_RX_CSUM_ERRORS = 4'd8;
  localparam logic [3:0] ADDR_RX_NO_PAGE     = 4'd9;
  localparam logic [3:0] ADDR_TX_FRAMES      = 4'd10;
  localparam logic [3:0] ADDR_TX_MTU_DROPS   = 4'd11;
  localparam logic [3:0] ADDR_STATUS         = 4'd12;

  localparam logic [11:0] MTU_RESET = 12'd1500;
  localparam logic [11:0] MSS_RESET = 12'd1460;
  localparam logic [31:0] MTU_MAX   = 32'd4000;
  localparam logic [31:0] MTU_MIN   = 32'd68;
  localparam logic [11:0] MSS_MIN   = 12'd8;

  // ===========================================================================
  // Event registers
  // ===========================================================================

  // Events are registered once here because their sources lie across the
  // whole top, which leaves the counter adders a full cycle.
  logic [3:0] rx_frame_q;
  logic [3:0] rx_error_q;
  logic [3:0] rx_csum_error_q;
  logic [3:0] rx_aligned_q;
  logic [3:0] tx_frame_q;
  logic [3:0] rx_no_page_q;
  logic [3:0] tx_mtu_drop_q;
  logic       s_datagram_q;
  logic       m_datagram_q;
  logic [7:0] m_frames_q;
  logic       flush_size_q;
  logic       flush_gap_q;
  logic       flush_nonmerge_q;
  logic       flush_pressure_q;
  logic       flush_timeout_q;
  logic [5:0] pages_free_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_frame_q       <= '0;
      rx_error_q       <= '0;
      rx_csum_error_q  <= '0;
      rx_aligned_q     <= '0;
      tx_frame_q       <= '0;
      rx_no_page_q     <= '0;
      tx_mtu_drop_q    <= '0;
      s_datagram_q     <= 1'b0;
      m_datagram_q     <= 1'b0;
      m_frames_q       <= '0;
      flush_size_q     <= 1'b0;
      flush_gap_q      <= 1'b0;
      flush_nonmerge_q <= 1'b0;
      flush_pressure_q <= 1'b0;
      flush_timeout_q  <= 1'b0;
      pages_free_q     <= 6'd32;
    end else begin
      rx_frame_q       <= stat_rx_frame;
      rx_error_q       <= stat_rx_error;
      rx_csum_error_q  <= stat_rx_csum_error;
      rx_aligned_q     <= stat_rx_aligned;
      tx_frame_q       <= stat_tx_frame;
      rx_no_page_q     <= stat_rx_no_page;
      tx_mtu_drop_q    <= stat_tx_mtu_drop;
      s_datagram_q     <= stat_s_datagram;
      m_datagram_q     <= stat_m_datagram;
      m_frames_q       <= stat_m_frames;
      flush_size_q     <= stat_flush_size;
      flush_gap_q      <= stat_flush_gap;
      flush_nonmerge_q <= stat_flush_nonmerge;
      flush_pressure_q <= stat_flush_pressure;
      flush_timeout_q  <= stat_flush_timeout;
      pages_free_q     <= pages_free;
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [31:0] m_datagrams;
  logic [31:0] m_frames;
  logic [31:0] flush_size;
  logic [31:0] flush_gap;
  logic [31:0] flush_nonmerge;
  logic [31:0] flush_pressure;
  logic [31:0] flush_timeout;
  logic [31:0] s_datagrams;

  logic [3:0][31:0] rx_frames;
  logic [3:0][31:0] rx_errors;
  logic [3:0][31:0] rx_csum_errors;
  logic [3:0][31:0] rx_no_page;
  logic [3:0][31:0] tx_frames;
  logic [3:0][31:0] tx_mtu_drops;
  logic [7:0]       block_settled;
  logic [3:0][5:0]  port_settled;

  stat_counter u_m_datagrams (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .step    (m_datagram_q),
    .count   (m_datagrams),
    .settled (block_settled[0])
  );

  stat_counter #(
    .STEP_WIDTH (8)
  ) u_m_frames (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .step    (m_frames_q),
    .count   (m_frames),
    .settled (block_settled[1])
  );

  stat_counter u_flush_size (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .step    (flush_size_q),
    .count   (flush_size),
    .settled (block_settled[2])
  );

  stat_counter u_flush_gap (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .step    (flush_gap_q),
    .count   (flush_gap),
    .settled (block_settled[3])
  );

  stat_counter u_flush_nonmerge (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .step    (flush_nonmerge_q),
    .count   (flush_nonmerge),
    .settled (block_settled[4])
  );

  stat_counter u_flush_pressure (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .step    (flush_pressure_q),
    .count   (flush_pressure),
    .settled (block_settled[5])
  );

  stat_counter u_flush_timeout (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .step    (flush_timeout_q),
    .count   (flush_timeout),
    .settled (block_settled[6])
  );

  stat_counter u_s_datagrams (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .step    (s_datagram_q),
    .count   (s_datagrams),
    .settled (block_settled[7])
  );

  for (genvar port = 0; port < 4; port++) begin : g_port_counters

    stat_counter u_rx_frames (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .step    (rx_frame_q[port]),
      .count   (rx_frames[port]),
      .settled (port_settled[port][0])
    );

    stat_counter u_rx_errors (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .step    (rx_error_q[port]),
      .count   (rx_errors[port]),
      .settled (port_settled[port][1])
    );

    stat_counter u_rx_csum_errors (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .step    (rx_csum_error_q[port]),
      .count   (rx_csum_errors[port]),
      .settled (port_settled[port][2])
    );

    stat_counter u_rx_no_page (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .step    (rx_no_page_q[port]),
      .count   (rx_no_page[port]),
      .settled (port_settled[port][3])
    );

    stat_counter u_tx_frames (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .step    (tx_frame_q[port]),
      .count   (tx_frames[port]),
      .settled (port_settled[port][4])
    );

    stat_counter u_tx_mtu_drops (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .step    (tx_mtu_drop_q[port]),
      .count   (tx_mtu_drops[port]),
      .settled (port_settled[port][5])
    );

  end

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  logic             block_space;
  logic             port_space;
  logic [1:0]       port_select;
  logic [3:0]       word;
  logic [15:0]      flow_timeout;
  logic [3:0][11:0] mtu;
  logic [3:0][11:0] mss;
  logic [11:0]      mtu_written;

  assign block_space = reg_addr[9:6] == 4'd0;
  assign port_space  = reg_addr[9:6] == 4'd1;
  assign port_select = reg_addr[5:4];
  assign word        = reg_addr[3:0];

  // MTU writes are clamped on the whole written word
  always_comb begin
    if (reg_wdata > MTU_MAX) begin
      mtu_written = MTU_MAX[11:0];
    end else if (reg_wdata < MTU_MIN) begin
      mtu_written = MTU_MIN[11:0];
    end else begin
      mtu_written = reg_wdata[11:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flow_timeout <= 16'd8;
    end else if (reg_ack && reg_write && block_space && reg_addr[5:4] == 2'd0 && word == ADDR_FLOW_TIMEOUT) begin
      flow_timeout <= reg_wdata[15:0];
    end
  end

  // Per-port settings
  for (genvar port = 0; port < 4; port++) begin : g_port_config

    logic port_write;

    assign port_write = reg_ack & reg_write & port_space & (port_select == 2'(port));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        mtu[port]        <= MTU_RESET;
        mss[port]        <= MSS_RESET;
        cfg_mac_da[port] <= '0;
        cfg_mac_sa[port] <= '0;
      end else if (port_write) begin
        case (word)
          ADDR_DA_LO: cfg_mac_da[port][31:0]  <= reg_wdata;
          ADDR_DA_HI: cfg_mac_da[port][47:32] <= reg_wdata[15:0];
          ADDR_SA_LO: cfg_mac_sa[port][31:0]  <= reg_wdata;
          ADDR_SA_HI: cfg_mac_sa[port][47:32] <= reg_wdata[15:0];
          ADDR_MTU:   mtu[port]               <= mtu_written;
          ADDR_MSS:   mss[port]               <= reg_wdata[11:0];
          default:    ;
        endcase
      end
    end

  end

  // ===========================================================================
  // Derived settings
  // ===========================================================================

  // A timeout of zero acts as one unit
  assign cfg_flow_timeout = {flow_timeout[15:1], flow_timeout[0] | (flow_timeout == 16'd0)};
  assign cfg_mtu          = mtu;

  // Segment size is min(MSS, MTU - 40), and at least 8
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_mss <= {4{MSS_RESET}};
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (mss[port] > mtu[port] - 12'd40) begin
          cfg_mss[port] <= mtu[port] - 12'd40;
        end else if (mss[port] < MSS_MIN) begin
          cfg_mss[port] <= MSS_MIN;
        end else begin
          cfg_mss[port] <= mss[port];
        end
      end
    end
  end

  // ===========================================================================
  // Read and response
  // ===========================================================================

  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic [47:0] selected_da;
  logic [47:0] selected_sa;

  assign selected_da = cfg_mac_da[port_select];
  assign selected_sa = cfg_mac_sa[port_select];

  always_comb begin
    read_value = '0;
    mapped     = 1'b0;
    writable   = 1'b0;
    if (block_space && reg_addr[5:4] == 2'd0) begin
      mapped = 1'b1;
      case (word)
        ADDR_ID:             read_value = BLOCK_ID;
        ADDR_FLOW_TIMEOUT: begin
          read_value = {16'd0, flow_timeout};
          writable   = 1'b1;
        end
        ADDR_PAGES_FREE:     read_value = {26'd0, pages_free_q};
        ADDR_M_DATAGRAMS:    read_value = m_datagrams;
        ADDR_M_FRAMES:       read_value = m_frames;
        ADDR_FLUSH_SIZE:     read_value = flush_size;
        ADDR_FLUSH_GAP:      read_value = flush_gap;
        ADDR_FLUSH_NONMERGE: read_value = flush_nonmerge;
        ADDR_FLUSH_PRESSURE: read_value = flush_pressure;
        ADDR_FLUSH_TIMEOUT:  read_value = flush_timeout;
        ADDR_S_DATAGRAMS:    read_value = s_datagrams;
        default:             mapped     = 1'b0;
      endcase
    end else if (port_space) begin
      mapped = 1'b1;
      case (word)
        ADDR_DA_LO: begin
          read_value = selected_da[31:0];
          writable   = 1'b1;
        end
        ADDR_DA_HI: begin
          read_value = {16'd0, selected_da[47:32]};
          writable   = 1'b1;
        end
        ADDR_SA_LO: begin
          read_value = selected_sa[31:0];
          writable   = 1'b1;
        end
        ADDR_SA_HI: begin
          read_value = {16'd0, selected_sa[47:32]};
          writable   = 1'b1;
        end
        ADDR_MTU: begin
          read_value = {20'd0, mtu[port_select]};
          writable   = 1'b1;
        end
        ADDR_MSS: begin
          read_value = {20'd0, mss[port_select]};
          writable   = 1'b1;
        end
        ADDR_RX_FRAMES:      read_value = rx_frames[port_select];
        ADDR_RX_ERRORS:      read_value = rx_errors[port_select];
        ADDR_RX_CSUM_ERRORS: read_value = rx_csum_errors[port_select];
        ADDR_RX_NO_PAGE:     read_value = rx_no_page[port_select];
        ADDR_TX_FRAMES:      read_value = tx_frames[port_select];
        ADDR_TX_MTU_DROPS:   read_value = tx_mtu_drops[port_select];
        ADDR_STATUS:         read_value = {31'd0, rx_aligned_q[port_select]};
        default:             mapped     = 1'b0;
      endcase
    end
  end

  // An access is answered in a cycle in which no counter has a carry
  // pending, so that every count is read whole. Such a carry lasts one
  // cycle, so the answer comes at most one cycle late. The request fields
  // stay on the crossing until it is answered. The response is held until
  // the next access because the crossing samples it some cycles later.
  logic access;
  logic deferred;
  logic counters_settled;

  assign access           = reg_valid | deferred;
  assign counters_settled = (&block_settled) & (&port_settled);
  assign reg_ack          = access & counters_settled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= access & ~counters_settled;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_ack) begin
      if (!mapped || (reg_write && !writable)) begin
        reg_rdata <= '0;
        reg_error <= 1'b1;
      end else begin
        reg_rdata <= reg_write ? 32'd0 : read_value;
        reg_error <= 1'b0;
      end
    end
  end

endmodule
