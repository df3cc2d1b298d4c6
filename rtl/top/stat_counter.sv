// ---------------------------------------------------------------------------
// stat_counter.sv
// Wrapping statistics counter
// ---------------------------------------------------------------------------

module stat_counter #(
  parameter int WIDTH      = 32,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count,
  output logic                  settled
);

  localparam int LOW_WIDTH  = WIDTH / 2;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  // The carry out of the lower half reaches the upper half one cycle later,
  // which keeps each carry chain to half the width. The count is whole only
  // while no carry is pending, and a reader waits for settled.
  logic [LOW_WIDTH:0] low_sum;
  logic               carry;

  assign low_sum = {1'b0, count[LOW_WIDTH-1:0]} + (LOW_WIDTH + 1)'(step);
  assign settled = ~carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      carry <= 1'b0;
    end else begin
      count[LOW_WIDTH-1:0] <= low_sum[LOW_WIDTH-1:0];
      carry                <= low_sum[LOW_WIDTH];
      if (carry) begin
        count[WIDTH-1:LOW_WIDTH] <= count[WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(1);
      end
    end
  end

endmodule
