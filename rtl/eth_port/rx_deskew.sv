// ---------------------------------------------------------------------------
// rx_deskew.sv
// Receive lane alignment on start columns
// ---------------------------------------------------------------------------

module rx_deskew (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       lane_empty,
  input  logic [3:0][35:0] lane_data,
  output logic [3:0]       lane_read,

  output logic             col_valid,
  output logic             col_start,
  output logic             col_cut,
  output logic [127:0]     col_data,
  output logic [15:0]      col_ctrl,
  output logic             aligned
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [35:0] START_WORD = {4'b0001, 32'h5555_55FB};
  localparam logic [7:0]  START_CODE = 8'hFB;
  localparam logic [7:0]  ERROR_CODE = 8'hFE;

  // Five taps let a lane run up to four words ahead of another: three words
  // of lane skew and one of spread between the lane clocks as the FIFOs leave
  // reset. Frames start at least five columns apart, so the taps of a lane
  // never hold two frame starts.
  localparam int TAPS = 5;

  localparam logic [3:0] INTERVAL_LONG = 4'd15;

  // A lane paired with a neighbouring frame is at most eight pops from the
  // right one, so equal intervals of nine pops or more need no further check.
  localparam logic [3:0] INTERVAL_CLEAR = 4'd9;

  typedef logic [2:0] tap_t;

  // ===========================================================================
  // Lane pops
  // ===========================================================================

  // The four FIFOs are popped together whenever each holds a word, so their
  // fill never depends on the lane skew. The skew is taken up in the taps
  // below. Holding a leading lane in its FIFO instead adds the skew to the
  // pointer round trip, which overflows a FIFO of eight words.
  logic pop;
  logic shifted;

  assign pop       = ~|lane_empty;
  assign lane_read = {4{pop}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else begin
      shifted <= pop;
    end
  end

  // ===========================================================================
  // Lane taps
  // ===========================================================================

  // A mark is a frame start in lane 0 and a rise in lanes 1 to 3: a data
  // word after a word that holds a control byte. An error code counts as
  // data in the word of the rise, so that an error in a start column leaves
  // the rise of its lane in place, and as a control byte in the word before
  // it, so that a frame ended by an error code instead of a terminate still
  // gives the next start column its rise. A word that makes a mark is never
  // the word before a rise. Lane 0 also keeps every start code, with or
  // without an error in its preamble.
  logic [3:0][TAPS-1:0][35:0] tap_word;
  logic [3:0][TAPS-1:0]       tap_mark;
  logic [TAPS-1:0]            tap_start;
  logic [3:0]                 new_mark;
  logic                       new_start;
  logic [3:1]                 last_ctrl;

  assign new_mark[0] = lane_data[0] == START_WORD;
  assign new_start   = lane_data[0][32] & (lane_data[0][7:0] == START_CODE);

  for (genvar lane = 1; lane < 4; lane++) begin : g_rise
    logic [3:0] error_byte;
    logic       data_word;

    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign error_byte[b] = lane_data[lane][32 + b] & (lane_data[lane][8*b +: 8] == ERROR_CODE);
    end

    assign data_word      = (lane_data[lane][35:32] & ~error_byte) == 4'b0000;
    assign new_mark[lane] = last_ctrl[lane] & data_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_ctrl[lane] <= 1'b0;
      end else if (pop) begin
        last_ctrl[lane] <= (lane_data[lane][35:32] != 4'b0000) & ~new_mark[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_start <= '0;
    end else if (pop) begin
      tap_start <= {tap_start[TAPS-2:0], new_start};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_taps
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_mark[lane] <= '0;
      end else if (pop) begin
        tap_mark[lane] <= {tap_mark[lane][TAPS-2:0], new_mark[lane]};
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        tap_word[lane] <= {tap_word[lane][TAPS-2:0], lane_data[lane]};
      end
    end
  end

  // ===========================================================================
  // Mark intervals
  // ===========================================================================

  // Each lane keeps the pops between its last three marks, saturating at
  // INTERVAL_LONG, and counts from zero after reset so that a mark cut short
  // by the reset matches no other lane. Marks of one frame show the same
  // intervals in every lane. Between short frames, marks of neighbouring
  // frames differ in one of two intervals unless the frame lengths repeat.
  logic [3:0][3:0] since_mark;
  logic [3:0][3:0] interval_last;
  logic [3:0][3:0] interval_before;

  for (genvar lane = 0; lane < 4; lane++) begin : g_interval
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        since_mark[lane]      <= 4'd0;
        interval_last[lane]   <= 4'd0;
        interval_before[lane] <= 4'd0;
      end else if (pop) begin
        if (new_mark[lane]) begin
          since_mark[lane]      <= 4'd1;
          interval_last[lane]   <= since_mark[lane];
          interval_before[lane] <= interval_last[lane];
        end else if (since_mark[lane] != INTERVAL_LONG) begin
          since_mark[lane] <= since_mark[lane] + 4'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Start search
  // ===========================================================================

  // A start is found when every lane holds a mark in its taps and the marks'
  // intervals agree. The tap of each mark then becomes that lane's delay.
  // While frames repeat at one interval, a lane paired one frame off looks
  // the same, so a lane is taken only at the nearer of the two pairings, the
  // one offset by at most half the interval from lane 0.
  logic [3:0]       found;
  logic [3:0]       same_last;
  logic [3:0]       same_before;
  logic [3:0]       near;
  logic [3:0][2:0]  mark_tap;
  logic             clear;
  logic             repeating;
  logic             match;

  assign clear     = interval_last[0] >= INTERVAL_CLEAR;
  assign repeating = interval_last[0] == interval_before[0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_search
    always_comb begin
      mark_tap[lane] = tap_t'(0);
      for (int tap = TAPS - 1; tap >= 0; tap--) begin
        if (tap_mark[lane][tap]) begin
          mark_tap[lane] = tap_t'(tap);
        end
      end
    end

    logic [2:0] offset;

    assign offset = (mark_tap[lane] > mark_tap[0]) ? mark_tap[lane] - mark_tap[0] : mark_tap[0] - mark_tap[lane];

    assign found[lane]       = |tap_mark[lane];
    assign same_last[lane]   = interval_last[lane] == interval_last[0];
    assign same_before[lane] = interval_before[lane] == interval_before[0];
    assign near[lane]        = ~repeating | ({offset, 1'b0} <= interval_last[0]);
  end

  assign match = (&found) & (&same_last) & (clear | ((&same_before) & (&near)));

  // ===========================================================================
  // Alignment state
  // ===========================================================================

  logic            locked;
  logic [3:0][2:0] delay;
  logic [3:0][2:0] select;
  logic            starting;
  logic            in_step;
  logic            emit;
  logic            lost;

  assign select = locked ? delay : mark_tap;

  assign starting = tap_start[select[0]];
  assign in_step  = tap_mark[1][select[1]] & tap_mark[2][select[2]] & tap_mark[3][select[3]];

  // Columns are discarded until a start is found. Once locked, a start whose
  // lanes 1 to 3 are not all at a mark is a realignment and cuts the frame.
  assign emit = shifted & (locked ? ~(starting & ~in_step) : match);
  assign lost = shifted & locked & starting & ~in_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked  <= 1'b0;
      delay   <= '0;
      aligned <= 1'b0;
    end else begin
      if (lost) begin
        locked <= 1'b0;
      end else if (shifted && !locked && match) begin
        locked  <= 1'b1;
        delay   <= mark_tap;
        aligned <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Column output
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_start <= 1'b0;
      col_cut   <= 1'b0;
    end else begin
      col_valid <= emit;
      col_start <= emit & starting;
      col_cut   <= lost;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_column
    logic [35:0] chosen;

    always_comb begin
      chosen = tap_word[lane][0];
      for (int tap = 1; tap < TAPS; tap++) begin
        if (select[lane] == tap_t'(tap)) begin
          chosen = tap_word[lane][tap];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (emit) begin
        col_data[32*lane +: 32] <= chosen[31:0];
        col_ctrl[4*lane +: 4]   <= chosen[35:32];
      end
    end
  end

endmodule
