// ---------------------------------------------------------------------------
// rx_checksum.sv
// Ones'-complement sum of masked beat bytes
// ---------------------------------------------------------------------------

module rx_checksum (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         valid,
  input  logic         first,
  input  logic [127:0] data,
  input  logic [15:0]  mask,
  input  logic [16:0]  extra,

  output logic [15:0]  sum
);

  // Beats of one frame are summed in binary and folded once at the end. 256
  // beats of at most 9 words each stay below 2**28.
  localparam int ACC_BITS = 28;

  typedef logic [19:0] word_t;

  function automatic word_t compress_sum(input word_t a, input word_t b, input word_t c);
    return a ^ b ^ c;
  endfunction

  function automatic word_t compress_carry(input word_t a, input word_t b, input word_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ===========================================================================
  // Beat sum, carry-save
  // ===========================================================================

  word_t term [9];
  word_t level1_sum [3];
  word_t level1_carry [3];
  word_t level2_sum [2];
  word_t level2_carry [2];
  word_t level3_sum;
  word_t level3_carry;
  word_t level4_sum;
  word_t level4_carry;

  // Word i is bytes 2i (high) and 2i+1 of the beat.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      term[i] = word_t'({data[16*i +: 8] & {8{mask[2*i]}}, data[16*i+8 +: 8] & {8{mask[2*i+1]}}});
    end
    term[8] = word_t'(extra);

    for (int i = 0; i < 3; i++) begin
      level1_sum[i]   = compress_sum(term[3*i], term[3*i+1], term[3*i+2]);
      level1_carry[i] = compress_carry(term[3*i], term[3*i+1], term[3*i+2]);
    end
    level2_sum[0]   = compress_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_carry[0] = compress_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1]   = compress_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
    level2_carry[1] = compress_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
    level3_sum      = compress_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_carry    = compress_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
    level4_sum      = compress_sum(level3_sum, level3_carry, level2_carry[1]);
    level4_carry    = compress_carry(level3_sum, level3_carry, level2_carry[1]);
  end

  logic  beat_valid;
  logic  beat_first;
  word_t beat_sum;
  word_t beat_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      beat_first <= first;
      beat_sum   <= level4_sum;
      beat_carry <= level4_carry;
    end
  end

  // ===========================================================================
  // Frame accumulator
  // ===========================================================================

  logic [ACC_BITS-1:0] acc;
  logic [ACC_BITS-1:0] acc_base;

  assign acc_base = beat_first ? '0 : acc;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      acc <= acc_base + ACC_BITS'(beat_sum) + ACC_BITS'(beat_carry);
    end
  end

  // ===========================================================================
  // End-around fold
  // ===========================================================================

  // The high part is at most 12 bits, so one end-around carry is enough, and
  // both carry cases are added in parallel.
  logic [16:0] fold_plain;
  logic [15:0] fold_plus_one;

  assign fold_plain    = {1'b0, acc[15:0]} + {5'b0, acc[27:16]};
  assign fold_plus_one = acc[15:0] + {4'b0, acc[27:16]} + 16'd1;

  always_ff @(posedge clk) begin
    sum <= fold_plain[16] ? fold_plus_one[15:0] : fold_plain[15:0];
  end

endmodule
