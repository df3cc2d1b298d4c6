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
  output logic [WIDTH-1:0]      count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + WIDTH'(step);
    end
  end

endmodule
