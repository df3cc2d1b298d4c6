// ---------------------------------------------------------------------------
// gray_fifo.sv
// Dual-clock FIFO with windowed Gray pointers
// ---------------------------------------------------------------------------

module gray_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  // ===========================================================================
  // Pointer coding
  // ===========================================================================

  // A pointer runs over the 2*DEPTH codes centred in a reflected Gray sequence
  // of PTR_BITS bits. The first and last codes of that window differ only in
  // the top bit, so the wrap is a one-bit step for any even DEPTH.
  function automatic int log2ceil(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int ADDR_BITS   = log2ceil(DEPTH);
  localparam int PTR_BITS    = ADDR_BITS + 1;
  localparam int WINDOW_BASE = (1 << ADDR_BITS) - DEPTH;

  typedef logic [ADDR_BITS-1:0] addr_t;
  typedef logic [PTR_BITS-1:0]  ptr_t;

  localparam ptr_t BASE_BINARY = ptr_t'(WINDOW_BASE);
  localparam ptr_t BASE_GRAY   = BASE_BINARY ^ (BASE_BINARY >> 1);
  localparam addr_t LAST_ADDR  = addr_t'(DEPTH - 1);

  function automatic ptr_t position(input logic lap, input addr_t addr);
    return (lap ? ptr_t'(DEPTH) : ptr_t'(0)) + ptr_t'(addr);
  endfunction

  // Pointers cross as Gray code XOR the window's first code, so that the
  // reset value is zero and matches the synchronizers' reset.
  function automatic ptr_t encode(input logic lap, input addr_t addr);
    ptr_t binary;
    binary = BASE_BINARY + position(lap, addr);
    return (binary ^ (binary >> 1)) ^ BASE_GRAY;
  endfunction

  function automatic ptr_t decode(input ptr_t code);
    ptr_t gray;
    ptr_t binary;
    gray = code ^ BASE_GRAY;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary - BASE_BINARY;
  endfunction

  function automatic logic single_step(input ptr_t previous, input ptr_t current);
    ptr_t change;
    change = previous ^ current;
    return (change & (change - ptr_t'(1))) == '0;
  endfunction

  // ===========================================================================
  // Storage
  // ===========================================================================

  logic [WIDTH-1:0] storage [DEPTH];

  logic  wr_lap;
  logic  wr_lap_next;
  addr_t wr_addr;
  addr_t wr_addr_next;
  ptr_t  wr_ptr;
  ptr_t  wr_ptr_next;
  ptr_t  wr_ptr_sync;
  ptr_t  wr_index_at_rd;

  logic  rd_lap;
  logic  rd_lap_next;
  addr_t rd_addr;
  addr_t rd_addr_next;
  ptr_t  rd_ptr;
  ptr_t  rd_ptr_next;
  ptr_t  rd_ptr_sync;
  ptr_t  rd_index_at_wr;

  logic write_accept;
  logic read_accept;

  assign write_accept = wr_en & ~wr_full;
  assign read_accept  = rd_en & ~rd_empty;

  always_ff @(posedge wr_clk) begin
    if (write_accept) begin
      storage[wr_addr] <= wr_data;
    end
  end

  assign rd_data = storage[rd_addr];

  // ===========================================================================
  // Write side
  // ===========================================================================

  always_comb begin
    wr_lap_next  = wr_lap;
    wr_addr_next = wr_addr;
    if (write_accept) begin
      if (wr_addr == LAST_ADDR) begin
        wr_addr_next = '0;
        wr_lap_next  = ~wr_lap;
      end else begin
        wr_addr_next = wr_addr + addr_t'(1);
      end
    end
  end

  assign wr_ptr_next = encode(wr_lap_next, wr_addr_next);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_lap  <= 1'b0;
      wr_addr <= '0;
      wr_ptr  <= '0;
    end else begin
      assert (single_step(wr_ptr, wr_ptr_next))
        else $error("gray_fifo: write pointer changes more than one bit");
      assert (int'(rd_index_at_wr) < 2 * DEPTH)
        else $error("gray_fifo: synchronized read pointer outside its window");
      wr_lap  <= wr_lap_next;
      wr_addr <= wr_addr_next;
      wr_ptr  <= wr_ptr_next;
    end
  end

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_ptr_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_ptr[i]),
      .q     (rd_ptr_sync[i])
    );
  end

  assign rd_index_at_wr = decode(rd_ptr_sync);
  assign wr_full        = rd_index_at_wr == position(~wr_lap, wr_addr);

  // ===========================================================================
  // Read side
  // ===========================================================================

  always_comb begin
    rd_lap_next  = rd_lap;
    rd_addr_next = rd_addr;
    if (read_accept) begin
      if (rd_addr == LAST_ADDR) begin
        rd_addr_next = '0;
        rd_lap_next  = ~rd_lap;
      end else begin
        rd_addr_next = rd_addr + addr_t'(1);
      end
    end
  end

  assign rd_ptr_next = encode(rd_lap_next, rd_addr_next);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_lap  <= 1'b0;
      rd_addr <= '0;
      rd_ptr  <= '0;
    end else begin
      assert (single_step(rd_ptr, rd_ptr_next))
        else $error("gray_fifo: read pointer changes more than one bit");
      assert (int'(wr_index_at_rd) < 2 * DEPTH)
        else $error("gray_fifo: synchronized write pointer outside its window");
      rd_lap  <= rd_lap_next;
      rd_addr <= rd_addr_next;
      rd_ptr  <= rd_ptr_next;
    end
  end

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_ptr_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_ptr[i]),
      .q     (wr_ptr_sync[i])
    );
  end

  assign wr_index_at_rd = decode(wr_ptr_sync);
  assign rd_empty       = wr_index_at_rd == position(rd_lap, rd_addr);

endmodule
