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
  // flushed between 7/8 and 8/8 of the timeout after it was installed.
  logic [22:0] epoch_cycles;
  logic [3:0]  epoch;
  logic        epoch_end;

  assign epoch_end = (epoch_cycles >= {flow_timeout, 7'd0} - 23'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_cycles <= '0;
      epoch        <= '0;
    end else if (epoch_end) begin
      epoch_cycles <= '0;
      epoch        <= epoch + 4'd1;
    end else begin
      epoch_cycles <= epoch_cycles + 23'd1;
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
  // Every live chain is compared in each cycle, so the victim is at most one
  // cycle old. The chain already chosen for a pressure flush in flight is
  // left out until S5 clears it.
  logic       chosen_valid;
  logic [4:0] chosen_head;
  logic [5:0] weight [ENTRIES];
  logic [5:0] level_pages [2*ENTRIES-1];
  logic [4:0] level_head  [2*ENTRIES-1];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      weight[e] = (entry_valid[e] && !(chosen_valid && chosen_head == 5'(e))) ? entry_pages[e] : 6'd0;
    end
  end

  // Binary tree, leaves at 31..62 and the root at 0. The lower head wins a tie.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      level_pages[ENTRIES-1+e] = weight[e];
      level_head[ENTRIES-1+e]  = 5'(e);
    end
    for (int n = ENTRIES - 2; n >= 0; n--) begin
      if (level_pages[2*n+2] > level_pages[2*n+1]) begin
        level_pages[n] = level_pages[2*n+2];
        level_head[n]  = level_head[2*n+2];
      end else begin
        level_pages[n] = level_pages[2*n+1];
        level_head[n]  = level_head[2*n+1];
      end
    end
  end

  logic victim_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= (level_pages[0] != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    pressure_head  <= level_head[0];
    pressure_index <= entry_index[level_head[0]];
  end

  // -------------------------------------------------------------------------
  // Pressure request
  // -------------------------------------------------------------------------
  // One pressure flush is in flight at a time. The next may be taken once
  // the previous one has reached the flush queue, because returned pages
  // are taken again at once by frames in flight and cannot be waited for.
  logic pressure_busy;

  assign pressure_request = victim_valid && !pressure_busy && (pages_free <= 6'(LOW_PAGES)) &&
                            !(clear_enable && clear_head == pressure_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pressure_busy <= 1'b0;
      chosen_valid  <= 1'b0;
      chosen_head   <= '0;
    end else begin
      if (pressure_take) begin
        pressure_busy <= 1'b1;
      end else if (pressure_done) begin
        pressure_busy <= 1'b0;
      end

      if (pressure_take) begin
        chosen_valid <= 1'b1;
        chosen_head  <= pressure_head;
      end else if ((clear_enable && clear_head == chosen_head) ||
                   (set_enable && set_head == chosen_head) ||
                   (pressure_done && !pressure_flushed)) begin
        chosen_valid <= 1'b0;
      end
    end
  end

endmodule
