// ---------------------------------------------------------------------------
// hp_arbiter.sv
// Round-robin grant among the four descriptor queues
// ---------------------------------------------------------------------------

module hp_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       accept,
  output logic [3:0] grant,
  output logic [1:0] grant_port,
  output logic       granted
);

  logic [1:0] last_port;
  logic [3:0] rotated;
  logic [1:0] offset;
  logic       any;

  // Rotate so that the port after the last winner comes first
  always_comb begin
    case (last_port)
      2'd0:    rotated = {request[0],   request[3:1]};
      2'd1:    rotated = {request[1:0], request[3:2]};
      2'd2:    rotated = {request[2:0], request[3]};
      default: rotated = request;
    endcase
  end
  assign any     = |request;

  always_comb begin
    casez (rotated)
      4'b???1: offset = 2'd0;
      4'b??10: offset = 2'd1;
      4'b?100: offset = 2'd2;
      default: offset = 2'd3;
    endcase
  end

  assign grant_port = last_port + 2'd1 + offset;
  assign granted    = accept & any;
  assign grant      = granted ? (4'b0001 << grant_port) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= 2'd3;
    end else if (granted) begin
      last_port <= grant_port;
    end
  end

endmodule
