// ---------------------------------------------------------------------------
// tx_path.sv
// Partition transmit path from txs to the lanes
// ---------------------------------------------------------------------------

module tx_path #(
  parameter int LANE_FIFO_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  input  logic         txs_valid,
  output logic         txs_ready,
  input  logic [127:0] txs_data,
  input  logic [15:0]  txs_keep,
  input  logic         txs_hdr,
  input  logic [7:0]   txs_index,
  input  logic         txs_last,
  input  logic [11:0]  txs_len,

  input  logic [47:0]  cfg_mac_da,
  input  logic [47:0]  cfg_mac_sa,

  output logic         stat_tx_frame,

  output logic         tx_fclk_0,
  output logic         tx_fclk_1,
  output logic         tx_fclk_2,
  output logic         tx_fclk_3,
  output logic [35:0]  tx_data_0,
  output logic [35:0]  tx_data_1,
  output logic [35:0]  tx_data_2,
  output logic [35:0]  tx_data_3
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Either reset clears the staging slots and both sides of the lane FIFOs.
  // The core side takes the transmit reset through a synchronizer, so that
  // txs_ready and the other core-side outputs change only on clock edges,
  // where the top's registers outside this reset sample them.
  logic core_side_rst_n;
  logic tx_side_rst_n;
  logic frame_rst_n;

  sync_reset u_frame_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (frame_rst_n)
  );

  sync_bit u_tx_active (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (tx_rst_n),
    .q     (core_side_rst_n)
  );

  sync_reset u_tx_side_reset (
    .clk       (tx_clk),
    .rst_n_in  (core_rst_n & tx_rst_n),
    .rst_n_out (tx_side_rst_n)
  );

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic [47:0] mac_da;
  logic [47:0] mac_sa;

  always_ff @(posedge core_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      mac_da <= '0;
      mac_sa <= '0;
    end else begin
      mac_da <= cfg_mac_da;
      mac_sa <= cfg_mac_sa;
    end
  end

  // ===========================================================================
  // Staging
  // ===========================================================================

  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [255:0]     sram_wdata;
  logic [255:0]     sram_rdata;
  logic             read_request;
  logic [7:0]       read_address;
  logic             frame_ready;
  logic             frame_slot;
  logic [11:0]      frame_length;
  logic             frame_start;
  logic             frame_done;
  logic [5:0][127:0] header_data;
  logic [5:0][15:0]  header_keep;
  logic             header_release;

  tx_staging u_staging_ctrl (
    .core_clk       (core_clk),
    .rst_n          (core_side_rst_n),
    .frame_rst_n    (frame_rst_n),
    .txs_valid      (txs_valid),
    .txs_ready      (txs_ready),
    .txs_data       (txs_data),
    .txs_keep       (txs_keep),
    .txs_hdr        (txs_hdr),
    .txs_index      (txs_index),
    .txs_last       (txs_last),
    .txs_len        (txs_len),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .read_request   (read_request),
    .read_address   (read_address),
    .frame_ready    (frame_ready),
    .frame_slot     (frame_slot),
    .frame_length   (frame_length),
    .frame_start    (frame_start),
    .frame_done     (frame_done),
    .header_data    (header_data),
    .header_keep    (header_keep),
    .header_release (header_release)
  );

  sram_256x256 u_staging (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ===========================================================================
  // Header insertion
  // ===========================================================================

  logic            lane_write;
  logic [3:0][35:0] lane_data;
  logic [3:0]      lane_full;
  logic [3:0]      lane_empty;
  logic            launch_pop;

  tx_insert u_insert (
    .core_clk       (core_clk),
    .rst_n          (core_side_rst_n),
    .frame_ready    (frame_ready),
    .frame_slot     (frame_slot),
    .frame_length   (frame_length),
    .frame_start    (frame_start),
    .frame_done     (frame_done),
    .header_data    (header_data),
    .header_keep    (header_keep),
    .header_release (header_release),
    .read_request   (read_request),
    .read_address   (read_address),
    .sram_rdata     (sram_rdata),
    .mac_da         (mac_da),
    .mac_sa         (mac_sa),
    .lane_write     (lane_write),
    .lane_data      (lane_data),
    .lane_full      (|lane_full),
    .stat_tx_frame  (stat_tx_frame)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  // The lanes pop together, and only when all four hold a word, so a lane
  // whose pointer synchronizer resolved late never slips a column.
  assign launch_pop = ~|lane_empty;

  logic [3:0][35:0] lane_tx_data;
  logic [3:0]       lane_tx_fclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tx_lane #(
      .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
    ) u_lane (
      .core_clk   (core_clk),
      .core_rst_n (core_side_rst_n),
      .fifo_write (lane_write),
      .fifo_data  (lane_data[lane]),
      .fifo_full  (lane_full[lane]),
      .tx_clk     (tx_clk),
      .tx_rst_n   (tx_side_rst_n),
      .fifo_empty (lane_empty[lane]),
      .launch_pop (launch_pop),
      .tx_data    (lane_tx_data[lane]),
      .tx_fclk    (lane_tx_fclk[lane])
    );
  end

  assign tx_data_0 = lane_tx_data[0];
  assign tx_data_1 = lane_tx_data[1];
  assign tx_data_2 = lane_tx_data[2];
  assign tx_data_3 = lane_tx_data[3];
  assign tx_fclk_0 = lane_tx_fclk[0];
  assign tx_fclk_1 = lane_tx_fclk[1];
  assign tx_fclk_2 = lane_tx_fclk[2];
  assign tx_fclk_3 = lane_tx_fclk[3];

endmodule
