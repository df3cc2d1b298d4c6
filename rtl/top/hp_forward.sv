// ---------------------------------------------------------------------------
// hp_forward.sv
// S2 selection of the newest flow record
// ---------------------------------------------------------------------------

module hp_forward
  import hp_pkg::*;
(
  input  logic [7:0] index,
  input  logic       s4_valid,
  input  logic [7:0] s4_index,
  input  flow_t      s4_flow,
  input  logic       s5_valid,
  input  logic [7:0] s5_index,
  input  flow_t      s5_flow,
  input  logic       wb_valid,
  input  logic [7:0] wb_index,
  input  flow_t      wb_flow,
  input  flow_t      memory_flow,
  output flow_t      flow
);

  logic s4_match;
  logic s5_match;
  logic wb_match;

  assign s4_match = s4_valid && (s4_index == index);
  assign s5_match = s5_valid && (s5_index == index);
  assign wb_match = wb_valid && (wb_index == index);

  always_comb begin
    if (s4_match) begin
      flow = s4_flow;
    end else if (s5_match) begin
      flow = s5_flow;
    end else if (wb_match) begin
      flow = wb_flow;
    end else begin
      flow = memory_flow;
    end
  end

endmodule
