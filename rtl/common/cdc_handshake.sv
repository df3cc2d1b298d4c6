// ---------------------------------------------------------------------------
// cdc_handshake.sv
// Four-phase request and acknowledge across clocks
// ---------------------------------------------------------------------------

module cdc_handshake #(
  parameter int WIDTH      = 32,
  parameter int RESP_WIDTH = 32
) (
  input  logic                  src_clk,
  input  logic                  src_rst_n,
  input  logic                  src_req,
  input  logic [WIDTH-1:0]      src_data,
  output logic                  src_busy,
  output logic                  src_done,
  output logic [RESP_WIDTH-1:0] src_resp_data,

  input  logic                  dst_clk,
  input  logic                  dst_rst_n,
  output logic                  dst_valid,
  output logic [WIDTH-1:0]      dst_data,
  input  logic                  dst_ack,
  input  logic [RESP_WIDTH-1:0] dst_resp_data
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic pending;

  // ===========================================================================
  // Source side
  // ===========================================================================

  logic [WIDTH-1:0] held_data;
  logic             accept;
  logic             finish;

  assign src_busy = request | acknowledge_sync;
  assign accept   = src_req & ~src_busy;
  assign finish   = request & acknowledge_sync;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request       <= 1'b0;
      held_data     <= '0;
      src_done      <= 1'b0;
      src_resp_data <= '0;
    end else begin
      src_done <= finish;
      if (accept) begin
        request   <= 1'b1;
        held_data <= src_data;
      end else if (finish) begin
        request       <= 1'b0;
        src_resp_data <= dst_resp_data;
      end
    end
  end

  sync_bit u_sync_acknowledge (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ===========================================================================
  // Destination side
  // ===========================================================================

  // The source holds the data from the request until the acknowledge returns,
  // so the destination uses it in place without a second register.
  assign dst_data  = held_data;
  assign dst_valid = request_sync & ~acknowledge & ~pending;

  sync_bit u_sync_request (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      pending     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if ((dst_valid | pending) & dst_ack) begin
        pending     <= 1'b0;
        acknowledge <= 1'b1;
      end else if (dst_valid) begin
        pending <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
