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
  input  logic        set_reuse,
  input  logic [7:0]  set_head,
  input  logic [7:0]  set_index,
  input  logic        add_enable,
  input  logic [7:0]  add_head,
  input  logic        clear_enable,
  input  logic [7:0]  clear_head,
  output logic [7:0]  clear_records,
  input  logic        install_next,
  output logic        slot_room,

  input  logic [15:0] flow_timeout,
  input  logic        store_low,

  output logic        pressure_request,
  output logic [7:0]  pressure_index,
  output logic [7:0]  pressure_head,
  input  logic        pressure_take,
  output logic        timeout_request,
  output logic [7:0]  timeout_index,
  output logic [7:0]  timeout_head,
  input  logic        timeout_take,

  input  logic        pressure_done,
  input  logic        pressure_flushed
);

  localparam int ENTRIES = CHAIN_SLOTS;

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
  // A resident chain holds one slot, found by its head record. An install
  // takes the lowest free slot, and a restart gives the chain's slot to the
  // new head.
  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         entry_head    [ENTRIES];
  logic [7:0]         entry_index   [ENTRIES];
  logic [7:0]         entry_records [ENTRIES];
  logic [3:0]         entry_stamp   [ENTRIES];
  logic [ENTRIES-1:0] add_hit;
  logic [ENTRIES-1:0] clear_hit;
  logic [ENTRIES-1:0] free_lowest;
  logic [ENTRIES-1:0] set_hit;

  always_comb begin
    clear_records = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      add_hit[e]   = add_enable && entry_valid[e] && (entry_head[e] == add_head);
      clear_hit[e] = clear_enable && entry_valid[e] && (entry_head[e] == clear_head);
      if (clear_hit[e]) begin
        clear_records = clear_records | entry_records[e];
      end
    end
  end

  assign free_lowest = ~entry_valid & (entry_valid + ENTRIES'(1));
  assign set_hit     = !set_enable ? '0 : set_reuse ? clear_hit : free_lowest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (set_hit[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (clear_hit[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (set_hit[e]) begin
        entry_head[e]    <= set_head;
        entry_index[e]   <= set_index;
        entry_records[e] <= 8'd1;
        entry_stamp[e]   <= epoch;
      end else if (add_hit[e]) begin
        entry_records[e] <= entry_records[e] + 8'd1;
      end
    end
  end

  // Room for an install in S3, with the installs in S4 and S5 counted. The
  // count is registered a cycle ahead, so S3 sees it from a flop.
  logic [5:0] used;
  logic [5:0] used_next;
  logic [6:0] taken_next;
  logic       room_one_q;
  logic       room_two_q;

  assign used_next  = used + 6'((set_enable && !set_reuse) ? 1 : 0) - 6'((clear_enable && !set_reuse) ? 1 : 0);
  assign taken_next = {1'b0, used_next} + 7'(install_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used       <= '0;
      room_one_q <= 1'b1;
      room_two_q <= 1'b1;
    end else begin
      used       <= used_next;
      room_one_q <= taken_next <= 7'(ENTRIES - 1);
      room_two_q <= taken_next <= 7'(ENTRIES - 2);
    end
  end

  assign slot_room = install_next ? room_two_q : room_one_q;

  // -------------------------------------------------------------------------
  // Walker, one entry per cycle
  // -------------------------------------------------------------------------
  logic [4:0]  walk_slot;
  logic        seen_valid;
  logic [4:0]  seen_slot;
  logic [7:0]  seen_head;
  logic [7:0]  seen_index;
  logic [3:0]  seen_stamp;
  logic        seen_cleared;
  logic        seen_live;
  logic [3:0]  epochs_since;
  logic        expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_slot  <= '0;
      seen_valid <= 1'b0;
      seen_slot  <= '0;
    end else begin
      walk_slot  <= walk_slot + 5'd1;
      seen_valid <= entry_valid[walk_slot] && !clear_hit[walk_slot] && !set_hit[walk_slot];
      seen_slot  <= walk_slot;
    end
  end

  always_ff @(posedge clk) begin
    seen_head  <= entry_head[walk_slot];
    seen_index <= entry_index[walk_slot];
    seen_stamp <= entry_stamp[walk_slot];
  end

  // A chain cleared or replaced while it is looked at is skipped, so no
  // request names a head record that may start another chain.
  assign seen_cleared  = clear_hit[seen_slot] || set_hit[seen_slot];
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
  // has been cleared since is not requested, and one whose slot has since
  // gone to another chain fails the head check in S3.
  typedef struct packed {
    logic [7:0] records;
    logic [4:0] slot;
  } candidate_t;

  // The lower slot wins a tie
  function automatic candidate_t larger(input candidate_t low, input candidate_t high);
    return (high.records > low.records) ? high : low;
  endfunction

  logic [ENTRIES-1:0] chosen;
  candidate_t         leaf [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      leaf[e].records = (entry_valid[e] && !chosen[e]) ? entry_records[e] : 8'd0;
      leaf[e].slot    = 5'(e);
    end
  end

  // Stage 1, best of each four
  candidate_t quarter   [8];
  candidate_t quarter_q [8];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      quarter[q] = larger(larger(leaf[4*q], leaf[4*q+1]), larger(leaf[4*q+2], leaf[4*q+3]));
    end
  end

  // Stage 2, best of each half
  candidate_t half   [2];
  candidate_t half_q [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half[h] = larger(larger(quarter_q[4*h], quarter_q[4*h+1]), larger(quarter_q[4*h+2], quarter_q[4*h+3]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 8; q++) begin
        quarter_q[q] <= '0;
      end
      for (int h = 0; h < 2; h++) begin
        half_q[h] <= '0;
      end
    end else begin
      for (int q = 0; q < 8; q++) begin
        quarter_q[q] <= quarter[q];
      end
      for (int h = 0; h < 2; h++) begin
        half_q[h] <= half[h];
      end
    end
  end

  candidate_t best;
  logic       victim_valid;

  assign best           = larger(half_q[0], half_q[1]);
  assign victim_valid   = (best.records != 8'd0);
  assign pressure_head  = entry_head[best.slot];
  assign pressure_index = entry_index[best.slot];

  // -------------------------------------------------------------------------
  // Pressure request
  // -------------------------------------------------------------------------
  // One pressure flush is in flight at a time. The next may be taken once
  // the previous one has reached the datagram queue, because returned
  // records are taken again at once by frames in flight and cannot be
  // waited for.
  logic pressure_busy;

  assign pressure_request = victim_valid && entry_valid[best.slot] && !pressure_busy && store_low &&
                            !clear_hit[best.slot] && !set_hit[best.slot];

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
          chosen[e] <= (best.slot == 5'(e));
        end else if (clear_hit[e] || set_hit[e] || (pressure_done && !pressure_flushed)) begin
          chosen[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert (!(set_enable && set_reuse && (clear_hit == '0)))
      else $error("hp_flow_table: restart of a chain without a slot");
    assert (!(set_enable && !set_reuse && (free_lowest == '0)))
      else $error("hp_flow_table: install without a free slot");
    assert (!(add_enable && (add_hit == '0)))
      else $error("hp_flow_table: append to a chain without a slot");
    assert (!(clear_enable && (clear_hit == '0)))
      else $error("hp_flow_table: flush of a chain without a slot");
    for (int e = 0; e < ENTRIES; e++) begin
      assert (!(add_hit[e] && (entry_records[e] == 8'hff)))
        else $error("hp_flow_table: record count overflow");
    end
  end

endmodule
