// ---------------------------------------------------------------------------
// gray_fifo_tb.sv
// Unit test of gray_fifo at depths 6 and 12
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module gray_fifo_tb;

  // ===========================================================================
  // Clocks and reset
  // ===========================================================================

  logic wr_clk    = 1'b0;
  logic rd_clk    = 1'b0;
  logic raw_rst_n = 1'b0;
  logic wr_faster = 1'b0;
  int   wr_half   = 640;
  int   rd_half   = 500;

  initial begin
    forever #(wr_half) wr_clk = ~wr_clk;
  end

  initial begin
    #317;
    forever #(rd_half) rd_clk = ~rd_clk;
  end

  // ===========================================================================
  // Checkers
  // ===========================================================================

  // fault 1 corrupts one expected word, fault 2 one pointer sample, so that
  // each check is seen to fail on a bad input
  int fault;
  int push_percent;
  int pop_percent;
  logic resets_done;

  int errors [2];
  int popped [2];
  int peak   [2];
  int model_size [2];

  gray_fifo_check #(.DEPTH(6)) u_depth6 (
    .wr_clk       (wr_clk),
    .rd_clk       (rd_clk),
    .raw_rst_n    (raw_rst_n),
    .wr_faster    (wr_faster),
    .fault        (fault),
    .push_percent (push_percent),
    .pop_percent  (pop_percent),
    .errors       (errors[0]),
    .popped       (popped[0]),
    .peak         (peak[0]),
    .model_size   (model_size[0])
  );

  gray_fifo_check #(.DEPTH(12)) u_depth12 (
    .wr_clk       (wr_clk),
    .rd_clk       (rd_clk),
    .raw_rst_n    (raw_rst_n),
    .wr_faster    (wr_faster),
    .fault        (fault),
    .push_percent (push_percent),
    .pop_percent  (pop_percent),
    .errors       (errors[1]),
    .popped       (popped[1]),
    .peak         (peak[1]),
    .model_size   (model_size[1])
  );

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic traffic(input int nanoseconds);
    int elapsed;
    elapsed = 0;
    while (elapsed < nanoseconds) begin
      push_percent = $urandom_range(10, 95);
      pop_percent  = $urandom_range(10, 95);
      #(200 * 1000);
      elapsed = elapsed + 200;
    end
  endtask

  initial begin
    int seed;
    int failures;

    fault = 0;
    void'($value$plusargs("fault=%d", fault));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    push_percent = 0;
    pop_percent  = 0;
    resets_done  = 1'b0;

    #5123;
    raw_rst_n = 1'b1;

    // writer slower than reader
    traffic(15000);

    // reset of both sides in mid-traffic
    #123;
    raw_rst_n = 1'b0;
    #5120;
    raw_rst_n = 1'b1;
    resets_done = 1'b1;

    // writer faster than reader
    wr_half   = 500;
    rd_half   = 800;
    wr_faster = 1'b1;
    traffic(15000);

    // drain
    push_percent = 0;
    pop_percent  = 100;
    #(2000 * 1000);

    failures = 0;
    for (int i = 0; i < 2; i++) begin
      $display("depth %0d: popped %0d, peak level %0d, errors %0d, left %0d",
               i == 0 ? 6 : 12, popped[i], peak[i], errors[i], model_size[i]);
      failures += errors[i];
      if (popped[i] < 5000) begin
        $display("BENCH FAIL depth index %0d moved only %0d words", i, popped[i]);
        failures++;
      end
      if (peak[i] != (i == 0 ? 6 : 12)) begin
        $display("BENCH FAIL depth index %0d never filled", i);
        failures++;
      end
      if (model_size[i] != 0) begin
        $display("BENCH FAIL depth index %0d kept %0d words", i, model_size[i]);
        failures++;
      end
    end
    if (failures == 0 && resets_done) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #(100_000 * 1000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// One FIFO with its reference queue
// ---------------------------------------------------------------------------

module gray_fifo_check #(
  parameter int DEPTH = 6
) (
  input  logic wr_clk,
  input  logic rd_clk,
  input  logic raw_rst_n,
  input  logic wr_faster,
  input  int   fault,
  input  int   push_percent,
  input  int   pop_percent,
  output int   errors,
  output int   popped,
  output int   peak,
  output int   model_size
);

  localparam int PTR_BITS = $clog2(DEPTH) + 1;

  logic        wr_rst_n;
  logic        rd_rst_n;
  logic        wr_en = 1'b0;
  logic [15:0] wr_data = '0;
  logic        wr_full;
  logic        rd_en = 1'b0;
  logic [15:0] rd_data;
  logic        rd_empty;

  fifo_reset u_reset (
    .clk_a       (wr_clk),
    .clk_b       (rd_clk),
    .rst_a_n     (raw_rst_n),
    .rst_b_n     (1'b1),
    .rst_a_out_n (wr_rst_n),
    .rst_b_out_n (rd_rst_n)
  );

  gray_fifo #(
    .WIDTH (16),
    .DEPTH (DEPTH)
  ) dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );

  logic [15:0] model [$];

  initial begin
    errors = 0;
    popped = 0;
    peak   = 0;
  end

  assign model_size = model.size();

  function automatic int bits_changed(input logic [PTR_BITS-1:0] a, input logic [PTR_BITS-1:0] b);
    return $countones(a ^ b);
  endfunction

  // Words are lost by a reset of both sides
  always @(negedge raw_rst_n) begin
    model.delete();
  end

  // Writer
  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_en && !wr_full) begin
      model.push_back(wr_data);
      if (model.size() > DEPTH) begin
        $display("BENCH FAIL depth %0d: %0d words held", DEPTH, model.size());
        errors++;
      end
      if (model.size() > peak) begin
        peak = model.size();
      end
    end
    wr_en   <= wr_rst_n && ($urandom_range(0, 99) < push_percent);
    wr_data <= wr_data + 16'd1;
  end

  // Reader
  always @(posedge rd_clk) begin
    logic [15:0] expected;
    if (rd_rst_n && rd_en && !rd_empty) begin
      if (model.size() == 0) begin
        $display("BENCH FAIL depth %0d: word %h read from an empty FIFO", DEPTH, rd_data);
        errors++;
      end else begin
        expected = model.pop_front();
        if (fault == 1 && popped == 1000) begin
          expected = expected ^ 16'h0001;
        end
        if (rd_data !== expected) begin
          $display("BENCH FAIL depth %0d: read %h, expected %h", DEPTH, rd_data, expected);
          errors++;
        end
      end
      popped++;
    end
    rd_en <= $urandom_range(0, 99) < pop_percent;
  end

  // Pointer codes
  // A source pointer changes at most one bit per edge of its own clock. A
  // synchronized pointer does so only when its destination clock is the
  // faster one, so that direction alone is checked after the synchronizer.
  logic [PTR_BITS-1:0] wr_ptr_last = '0;
  logic [PTR_BITS-1:0] rd_ptr_last = '0;
  logic [PTR_BITS-1:0] wr_sync_last = '0;
  logic [PTR_BITS-1:0] rd_sync_last = '0;
  int                  samples = 0;
  logic                wr_steady = 1'b0;
  logic                rd_steady = 1'b0;

  // A reset of both sides moves every pointer to zero in one step
  always @(posedge wr_clk) begin
    wr_steady <= wr_rst_n;
    if (wr_steady && wr_rst_n && bits_changed(dut.wr_ptr, wr_ptr_last) > 1) begin
      $display("BENCH FAIL depth %0d: write pointer %b after %b", DEPTH, dut.wr_ptr, wr_ptr_last);
      errors++;
    end
    wr_ptr_last <= dut.wr_ptr;
    if (wr_faster && wr_steady && wr_rst_n) begin
      if (bits_changed(dut.rd_ptr_sync, rd_sync_last) > 1) begin
        $display("BENCH FAIL depth %0d: synchronized read pointer %b after %b", DEPTH, dut.rd_ptr_sync, rd_sync_last);
        errors++;
      end
    end
    rd_sync_last <= dut.rd_ptr_sync;
  end

  always @(posedge rd_clk) begin
    logic [PTR_BITS-1:0] sample;
    sample = dut.wr_ptr_sync;
    samples++;
    if (fault == 2 && samples == 3000) begin
      sample = sample ^ PTR_BITS'(3);
    end
    rd_steady <= rd_rst_n;
    if (rd_steady && rd_rst_n && bits_changed(dut.rd_ptr, rd_ptr_last) > 1) begin
      $display("BENCH FAIL depth %0d: read pointer %b after %b", DEPTH, dut.rd_ptr, rd_ptr_last);
      errors++;
    end
    rd_ptr_last <= dut.rd_ptr;
    if (!wr_faster && rd_steady && rd_rst_n) begin
      if (bits_changed(sample, wr_sync_last) > 1) begin
        $display("BENCH FAIL depth %0d: synchronized write pointer %b after %b", DEPTH, sample, wr_sync_last);
        errors++;
      end
    end
    wr_sync_last <= dut.wr_ptr_sync;
  end

endmodule
