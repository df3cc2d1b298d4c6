// ---------------------------------------------------------------------------
// hp_flow_table.sv
// Resident chains, timeout walker and largest chain
// ---------------------------------------------------------------------------

module hp_flow_table
  import hp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Chain updates from S5
  input  logic        set_enable,
  input  logic [4:0]  set_head,
  input  logic [7:0]  set_index,
  input  logic        set_two_pages,
  input  logic        add_enable,
  input  logic [4:0]  add_head,
  input  logic        add_two_pages,
  input  logic        clear_enable,
  input  logic [4:0]  clear_head,
  output logic [5:0]  clear_pages,

  input  logic [15:0] flow_timeout,
  input  logic [5:0]  pages_free,

  // Flush requests for idle slots
  output logic        pressure_request,
  output logic [7:0]  pressure_index,
  output logic [4:0]  pressure_head,
  input  logic        pressure_take,
  output logic        timeout_request,
  output logic [7:0]  timeout_index,
  output logic [4:0]  timeout_head,
  input  logic        timeout_take,

  // Outcome of a pressure operation at S4
  input  logic        pressure_done,
  input  logic        pressure_flushed
);

  localparam int ENTRIES = 32;

  // -------------------------------------------------------------------------
  // Epochs of one eighth of the timeout
  // -------------------------------------------------------------------------
  // A chain expires eight epochs after the epoch of its install, so it is
  // flushed between 7/8 and 8/8 of the timeout after it was installed. An
  // epoch is FLOW_TIMEOUT units of 128 cycles, and unit_count counts the
  // units of the current epoch from 1. It is compared one cycle ahead of its
  // use, since it changes only every 128 cycles, and a shorter timeout ends
  // the current epoch at the next unit.
  logic [6:0]  unit_cycles;
  logic [15:0] unit_count;
  logic        units_due;
  logic        unit_end;
  logic [3:0]  epoch;
  logic        epoch_end;

  assign unit_end  = (unit_cycles == 7'h7f);
  assign epoch_end = unit_end && units_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_cycles <= '0;
      unit_count  <= 16'd1;
      units_due   <= 1'b0;
      epoch       <= '0;
    end else begin
      unit_cycles <= unit_cycles + 7'd1;
      units_due   <= (unit_count >= flow_timeout);
      if (epoch_end) begin
        unit_count <= 16'd1;
        epoch      <= epoch + 4'd1;
      end else if (unit_end) begin
        unit_count <= unit_count + 16'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------
  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         entry_index [ENTRIES];
  logic [5:0]         entry_pages [ENTRIES];
  logic [3:0]         entry_stamp [ENTRIES];
  logic [5:0]         added_pages;

  assign added_pages = entry_pages[add_head] + (add_two_pages ? 6'd2 : 6'd1);
  assign clear_pages = entry_pages[clear_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (set_enable && set_head == 5'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (clear_enable && clear_head == 5'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (set_enable && set_head == 5'(e)) begin
        entry_index[e] <= set_index;
        entry_pages[e] <= set_two_pages ? 6'd2 : 6'd1;
        entry_stamp[e] <= epoch;
      end else if (add_enable && add_head == 5'(e)) begin
        entry_pages[e] <= added_pages;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Walker, one entry per cycle
  // -------------------------------------------------------------------------
  logic [4:0]  walk_head;
  logic        seen_valid;
  logic [4:0]  seen_head;
  logic [7:0]  seen_index;
  logic [3:0]  seen_stamp;
  logic        seen_cleared;
  logic        seen_live;
  logic [3:0]  epochs_since;
  logic        expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_head  <= '0;
      seen_valid <= 1'b0;
      seen_head  <= '0;
    end else begin
      walk_head  <= walk_head + 5'd1;
      seen_valid <= entry_valid[walk_head] && !(clear_enable && clear_head == walk_head);
      seen_head  <= walk_head;
    end
  end

  always_ff @(posedge clk) begin
    seen_index <= entry_index[walk_head];
    seen_stamp <= entry_stamp[walk_head];
  end

  // A chain cleared while it is looked at is skipped, so no request names
  // a head page that may be given to a new chain.
  assign seen_cleared  = clear_enable && clear_head == seen_head;
  assign seen_live     = seen_valid && !seen_cleared;
  assign epochs_since  = epoch - seen_stamp;
  assign expired       = seen_live && (epochs_since >= 4'd8);

  // -------------------------------------------------------------------------
  // Timeout request
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_request <= 1'b0;
    end else if (timeout_request) begin
      if (timeout_take || (clear_enable && clear_head == timeout_head)) begin
        timeout_request <= 1'b0;
      end
    end else if (expired) begin
      timeout_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!timeout_request && expired) begin
      timeout_index <= seen_index;
      timeout_head  <= seen_head;
    end
  end

  // -------------------------------------------------------------------------
  // Largest chain
  // -------------------------------------------------------------------------
  // Every live chain is compared in each cycle, in two register stages, so
  // the victim is at most two cycles old. The chain already chosen for a
  // pressure flush in flight is left out until S5 clears it. A victim that
  // has been cleared since is not requested, and one whose head page has
  // since started another chain fails the head check in S3.
  typedef struct packed {
    logic [5:0] pages;
    logic [4:0] head;
  } candidate_t;

  // The lower head wins a tie
  function automatic candidate_t larger(input candidate_t low, input candidate_t high);
    return (high.pages > low.pages) ? high : low;
  endfunction

  logic [ENTRIES-1:0] chosen;
  candidate_t         leaf [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      leaf[e].pages = (entry_valid[e] && !chosen[e]) ? entry_pages[e] : 6'd0;
      leaf[e].head  = 5'(e);
    end
  end

  // Stage 1, best of each four
  candidate_t quarter       [8];
  candidate_t quarter_q     [8];
  logic [5:0] quarter_pages [8];
  logic [4:0] quarter_head  [8];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      quarter[q]         = larger(larger(leaf[4*q], leaf[4*q+1]), larger(leaf[4*q+2], leaf[4*q+3]));
      quarter_q[q].pages = quarter_pages[q];
      quarter_q[q].head  = quarter_head[q];
    end
  end

  // Stage 2, best of each half
  candidate_t half       [2];
  candidate_t half_q     [2];
  logic [5:0] half_pages [2];
  logic [4:0] half_head  [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half[h]         = larger(larger(quarter_q[4*h], quarter_q[4*h+1]), larger(quarter_q[4*h+2], quarter_q[4*h+3]));
      half_q[h].pages = half_pages[h];
      half_q[h].head  = half_head[h];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 8; q++) begin
        quarter_pages[q] <= '0;
      end
      for (int h = 0; h < 2; h++) begin
        half_pages[h] <= '0;
      end
    end else begin
      for (int q = 0; q < 8; q++) begin
        quarter_pages[q] <= quarter[q].pages;
      end
      for (int h = 0; h < 2; h++) begin
        half_pages[h] <= half[h].pages;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      quarter_head[q] <= quarter[q].head;
    end
    for (int h = 0; h < 2; h++) begin
      half_head[h] <= half[h].head;
    end
  end

  candidate_t best;
  logic       victim_valid;

  assign best          = larger(half_q[0], half_q[1]);
  assign victim_valid  = (best.pages != 6'd0);
  assign pressure_head = best.head;

  assign pressure_index = entry_index[pressure_head];

  // -------------------------------------------------------------------------
  // Pressure request
  // -------------------------------------------------------------------------
  // One pressure flush is in flight at a time. The next may be taken once
  // the previous one has reached the flush queue, because returned pages
  // are taken again at once by frames in flight and cannot be waited for.
  logic pressure_busy;

  assign pressure_request = victim_valid && entry_valid[pressure_head] && !pressure_busy &&
                            (pages_free <= 6'(LOW_PAGES)) && !(clear_enable && clear_head == pressure_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pressure_busy <= 1'b0;
      chosen        <= '0;
    end else begin
      if (pressure_take) begin
        pressure_busy <= 1'b1;
      end else if (pressure_done) begin
        pressure_busy <= 1'b0;
      end

      // The chosen chain is kept one-hot, so that the tree sees it without a
      // decoder
      for (int e = 0; e < ENTRIES; e++) begin
        if (pressure_take) begin
          chosen[e] <= (pressure_head == 5'(e));
        end else if ((clear_enable && clear_head == 5'(e)) || (set_enable && set_head == 5'(e)) ||
                     (pressure_done && !pressure_flushed)) begin
          chosen[e] <= 1'b0;
        end
      end
    end
  end

endmodule
