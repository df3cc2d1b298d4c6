// ---------------------------------------------------------------------------
// egress_align.sv
// Egress bank read select and chunk rotation
// ---------------------------------------------------------------------------

module egress_align (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          issue_valid,
  input  logic [35:0]   issue_info,

  input  logic [2047:0] bank_rdata,

  output logic          chunk_valid,
  output logic [511:0]  chunk_data,
  output logic [26:0]   chunk_info
);

  typedef struct packed {
    logic [2:0] bank;
    logic [5:0] rotate;
    logic [5:0] fill;
    logic [6:0] total;
    logic       datagram_first;
    logic       datagram_last;
    logic       header;
    logic       merged;
    logic [1:0] port;
    logic [7:0] frames;
  } chunk_t;

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  // Stage 1 holds the chunk while the banks sample their pin registers.
  // Stage 2 meets the read data and keeps the bank selects one-hot. Stage 3
  // registers the selected word pair, because the eight banks span the
  // floorplan and their read data cannot also cross the rotation in one cycle.
  logic         stage1_valid;
  chunk_t       stage1;
  logic         stage2_valid;
  logic [26:0]  stage2;
  logic [3:0]   even_select;
  logic [3:0]   odd_select;
  logic [11:0]  stage2_rotate;
  logic         stage3_valid;
  logic [26:0]  stage3;
  logic [511:0] stage3_pair;
  logic [11:0]  rotate_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // A pair starting in an odd bank has its even word on top, which is a
  // rotation by 32 bytes on the even and odd words.
  always_ff @(posedge clk) begin
    stage1 <= issue_info;
    stage2 <= {stage1.fill, stage1.total, stage1.datagram_first, stage1.datagram_last,
               stage1.header, stage1.merged, stage1.port, stage1.frames};
    for (int k = 0; k < 4; k++) begin
      even_select[k] <= stage1.bank[0] ? (stage1.bank[2:1] + 2'd1 == k[1:0]) : (stage1.bank[2:1] == k[1:0]);
      odd_select[k]  <= stage1.bank[2:1] == k[1:0];
    end
    for (int v = 0; v < 4; v++) begin
      stage2_rotate[v]   <= stage1.rotate[1:0] == v[1:0];
      stage2_rotate[4+v] <= stage1.rotate[3:2] == v[1:0];
      stage2_rotate[8+v] <= {stage1.rotate[5] ^ stage1.bank[0], stage1.rotate[4]} == v[1:0];
    end
    stage3        <= stage2;
    rotate_select <= stage2_rotate;
  end

  // ===========================================================================
  // Word select
  // ===========================================================================

  logic [511:0] pair_data;

  always_comb begin
    pair_data = '0;
    for (int k = 0; k < 4; k++) begin
      pair_data[255:0]   = pair_data[255:0]   | ({256{even_select[k]}} & bank_rdata[512*k +: 256]);
      pair_data[511:256] = pair_data[511:256] | ({256{odd_select[k]}}  & bank_rdata[512*k+256 +: 256]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_pair <= pair_data;
    end
  end

  // ===========================================================================
  // Rotation
  // ===========================================================================

  // Byte j of the rotated chunk is chunk byte (j + rotate) mod 64, which puts
  // the chunk's first useful byte at the current fill position. Three stages
  // of one-hot 4:1 selects rotate by 1, 4 and 16 bytes times the select.
  logic [511:0] shift_data [4];

  always_comb begin
    shift_data[0] = stage3_pair;
    for (int s = 0; s < 3; s++) begin
      shift_data[s+1] = '0;
      for (int v = 0; v < 4; v++) begin
        shift_data[s+1] = shift_data[s+1] |
                          ({512{rotate_select[4*s+v]}} &
                           ((shift_data[s] >> (8 * v << (2 * s))) | (shift_data[s] << (512 - (8 * v << (2 * s))))));
      end
    end
  end

  assign chunk_valid = stage3_valid;
  assign chunk_data  = shift_data[3];
  assign chunk_info  = stage3;

endmodule
