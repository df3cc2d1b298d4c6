// ---------------------------------------------------------------------------
// hp_arbiter.sv
// Round-robin grant among the four descriptor queues
// ---------------------------------------------------------------------------

module hp_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant,
  output logic [3:0] grant_select,
  output logic       granted
);

  logic [1:0] last_port;
  logic [1:0] grant_port;
  logic [3:0] ahead [4];

  // Ports ahead of each port in the order that starts after the last winner.
  // The masks come from last_port alone, so a request passes two gates.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        ahead[p][q] = (q[1:0] - last_port - 2'd1) < (p[1:0] - last_port - 2'd1);
      end
    end
  end

  // One-hot port of the grant, formed without accept. With no request it
  // rests on the last winner.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_select[p] = (request[p] | (last_port == p[1:0])) & ((request & ahead[p]) == 4'd0);
    end
  end

  assign grant_port = {grant_select[3] | grant_select[2], grant_select[3] | grant_select[1]};
  assign granted    = |request;
  assign grant      = {4{granted}} & grant_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= 2'd3;
    end else if (granted) begin
      last_port <= grant_port;
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert ((grant_select != 4'd0) & ((grant_select & (grant_select - 4'd1)) == 4'd0))
      else $error("hp_arbiter: port select is not one-hot");
  end

endmodule
