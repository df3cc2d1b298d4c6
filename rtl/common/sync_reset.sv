// ---------------------------------------------------------------------------
// sync_reset.sv
// Reset with asynchronous assertion and synchronized release
// ---------------------------------------------------------------------------

module sync_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
