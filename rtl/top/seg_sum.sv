// ---------------------------------------------------------------------------
// seg_sum.sv
// Payload ones'-complement sum per segment
// ---------------------------------------------------------------------------

module seg_sum (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Payload operation in the execute stage
  input  logic         op_write,
  input  logic [1:0]   op_port,
  input  logic [511:0] op_data,
  input  logic [5:0]   op_pos,
  input  logic [6:0]   op_end,
  input  logic         op_swap,
  input  logic         op_close,

  // Sum of a closed segment, three cycles after its close
  output logic         sum_push,
  output logic [1:0]   sum_port,
  output logic [15:0]  sum_value
);

  // The end-around carry selects between two adds made side by side
  function automatic logic [15:0] add_ones(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    logic [15:0] total_plus;
    total      = {1'b0, a} + {1'b0, b};
    total_plus = a + b + 16'd1;
    return total[16] ? total_plus : total[15:0];
  endfunction

  typedef struct packed {
    logic        close;
    logic [1:0]  port;
  } side_t;

  // ===========================================================================
  // Bytes of the operation
  // ===========================================================================

  // The sum runs over the beat as it arrives. Pairs are datagram bytes 2w
  // and 2w+1, and when the payload's frame offset is odd the pairing is the
  // other one, which only swaps the bytes of the sum.
  logic [511:0]      words;

  always_comb begin
    for (int word = 0; word < 32; word++) begin
      words[16*word + 8 +: 8] = ((7'(2*word) >= {1'b0, op_pos}) & (7'(2*word) < op_end))
                              ? op_data[16*word +: 8] : 8'h00;
      words[16*word +: 8]     = ((7'(2*word + 1) >= {1'b0, op_pos}) & (7'(2*word + 1) < op_end))
                              ? op_data[16*word + 8 +: 8] : 8'h00;
    end
  end

  // ===========================================================================
  // Eight groups of four words
  // ===========================================================================

  logic [7:0][17:0] group_sum;
  logic             group_valid;
  logic             group_swap;
  side_t            group_side;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= op_write;
    end
  end

  always_ff @(posedge core_clk) begin
    group_swap <= op_swap;
    group_side <= '{op_close, op_port};
    for (int group = 0; group < 8; group++) begin
      group_sum[group] <= 18'(words[64*group +: 16])      + 18'(words[64*group + 16 +: 16])
                        + 18'(words[64*group + 32 +: 16]) + 18'(words[64*group + 48 +: 16]);
    end
  end

  // ===========================================================================
  // Total
  // ===========================================================================

  logic [20:0] total;
  logic        total_valid;
  logic        total_swap;
  side_t       total_side;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= group_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    total_swap <= group_swap;
    total_side <= group_side;
    total      <= 21'(group_sum[0]) + 21'(group_sum[1]) + 21'(group_sum[2]) + 21'(group_sum[3])
                + 21'(group_sum[4]) + 21'(group_sum[5]) + 21'(group_sum[6]) + 21'(group_sum[7]);
  end

  // ===========================================================================
  // End-around carry and byte order
  // ===========================================================================

  logic [16:0] folded_once;
  logic [15:0] folded_plus;
  logic [15:0] folded;
  logic [15:0] beat_sum;
  logic        beat_valid;
  side_t       beat_side;

  assign folded_once = {12'd0, total[20:16]} + {1'b0, total[15:0]};
  assign folded_plus = total[15:0] + {11'd0, total[20:16]} + 16'd1;
  assign folded      = folded_once[16] ? folded_plus : folded_once[15:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= total_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_side <= total_side;
    beat_sum  <= total_swap ? {folded[7:0], folded[15:8]} : folded;
  end

  // ===========================================================================
  // Segment accumulators
  // ===========================================================================

  logic [3:0][15:0] segment_sum;
  logic [15:0]      sum_next;

  assign sum_next  = add_ones(segment_sum[beat_side.port], beat_sum);
  assign sum_push  = beat_valid & beat_side.close;
  assign sum_port  = beat_side.port;
  assign sum_value = sum_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segment_sum <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (beat_valid & (beat_side.port == 2'(port))) begin
          segment_sum[port] <= beat_side.close ? 16'h0000 : sum_next;
        end
      end
    end
  end

endmodule
