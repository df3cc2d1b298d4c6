// ---------------------------------------------------------------------------
// hp_flow_table.sv
// Resident flows by head page, timeout and pressure walker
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
  logic [5:0]  seen_pages;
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
    seen_pages <= entry_pages[walk_head];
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
  // Largest chain of each pass
  // -------------------------------------------------------------------------
  logic       best_valid;
  logic [4:0] best_head;
  logic [7:0] best_index;
  logic [5:0] best_pages;
  logic       pass_clean;
  logic       take_seen;
  logic       pass_end;
  logic       best_cleared;
  logic       victim_valid;

  assign best_cleared = best_valid && clear_enable && clear_head == best_head;
  assign take_seen    = seen_live && (!best_valid || seen_pages > best_pages);
  assign pass_end     = (seen_head == 5'd31);

  // A pass in which the leading chain was flushed publishes no victim,
  // because the chains passed over before it are no longer compared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid   <= 1'b0;
      pass_clean   <= 1'b1;
      victim_valid <= 1'b0;
    end else begin
      if (pass_end) begin
        best_valid   <= 1'b0;
        pass_clean   <= 1'b1;
        victim_valid <= pass_clean && !best_cleared && (take_seen || best_valid);
      end else begin
        if (take_seen) begin
          best_valid <= 1'b1;
        end else if (best_cleared) begin
          best_valid <= 1'b0;
        end
        if (best_cleared) begin
          pass_clean <= 1'b0;
        end
        if (pressure_take || (clear_enable && clear_head == pressure_head)) begin
          victim_valid <= 1'b0;
        end
      end
    end
  end

  logic [5:0] victim_pages;

  always_ff @(posedge clk) begin
    if (take_seen) begin
      best_head  <= seen_head;
      best_index <= seen_index;
      best_pages <= seen_pages;
    end
    if (pass_end) begin
      pressure_head  <= take_seen ? seen_head  : best_head;
      pressure_index <= take_seen ? seen_index : best_index;
      victim_pages   <= take_seen ? seen_pages : best_pages;
    end
  end

  // -------------------------------------------------------------------------
  // Pressure request
  // -------------------------------------------------------------------------
  // After a pressure flush of a chain of P pages the next one waits 32 P
  // cycles, the time the egress reader needs for those pages. Returned
  // pages cannot be seen directly, because frames in flight take them at
  // once while eight or fewer are free.
  logic [10:0] pressure_wait;

  assign pressure_request = victim_valid && (pressure_wait == 11'd0) && (pages_free <= 6'(RESERVE_PAGES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pressure_wait <= '0;
    end else if (pressure_take) begin
      pressure_wait <= {victim_pages, 5'd0};
    end else if (pressure_done && !pressure_flushed) begin
      pressure_wait <= '0;
    end else if (pressure_wait != 11'd0) begin
      pressure_wait <= pressure_wait - 11'd1;
    end
  end

endmodule
