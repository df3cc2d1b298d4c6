// ---------------------------------------------------------------------------
// seg_sum.sv
// Ones'-complement sum of a masked 64-byte beat
// ---------------------------------------------------------------------------

module seg_sum (
  input  logic         core_clk,
  input  logic [511:0] data,
  input  logic [63:0]  mask,
  output logic [15:0]  sum
);

  // Words pair bytes 2w and 2w+1, and byte 2w is the more significant,
  // which matches network order for payload placed at even frame offsets.
  logic [31:0][15:0] words;

  always_comb begin
    for (int word = 0; word < 32; word++) begin
      words[word][15:8] = mask[2*word]     ? data[16*word +: 8]     : 8'h00;
      words[word][7:0]  = mask[2*word + 1] ? data[16*word + 8 +: 8] : 8'h00;
    end
  end

  // ===========================================================================
  // Four groups of eight words
  // ===========================================================================

  logic [3:0][18:0] group_sum;

  always_ff @(posedge core_clk) begin
    for (int group = 0; group < 4; group++) begin
      group_sum[group] <= 19'(words[8*group])     + 19'(words[8*group + 1])
                        + 19'(words[8*group + 2]) + 19'(words[8*group + 3])
                        + 19'(words[8*group + 4]) + 19'(words[8*group + 5])
                        + 19'(words[8*group + 6]) + 19'(words[8*group + 7]);
    end
  end

  // ===========================================================================
  // Total and end-around carry
  // ===========================================================================

  logic [20:0] total;
  logic [16:0] folded_once;

  assign total       = 21'(group_sum[0]) + 21'(group_sum[1]) + 21'(group_sum[2]) + 21'(group_sum[3]);
  assign folded_once = {12'd0, total[20:16]} + {1'b0, total[15:0]};

  always_ff @(posedge core_clk) begin
    sum <= folded_once[15:0] + {15'd0, folded_once[16]};
  end

endmodule
