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

  // Largest lead or lag, in words, that one start column corrects. A lane
  // further out is given up and the next start column is tried.
  localparam logic [2:0] LEAD_MAX = 3'd4;
  localparam logic [2:0] LAG_MAX  = 3'd4;

  localparam logic [2:0] RISE_LONG  = 3'd7;
  localparam logic [3:0] START_LONG = 4'd15;

  typedef enum logic [2:0] {
    SEEK,
    LEAD,
    LAG,
    DROP,
    LOCKED
  } state_t;

  // ===========================================================================
  // Lane heads
  // ===========================================================================

  // Each lane keeps its head word and one spare word in registers, so that an
  // early lane's words leave its FIFO as soon as they arrive. The write side
  // then sees a word freed up to a cycle sooner, which is worth one word of
  // lane skew at any FIFO depth.
  logic [3:0]       head_valid;
  logic [3:0][35:0] head_word;
  logic [3:1]       head_data;
  logic             head_start;
  logic [3:0]       spare_valid;
  logic [3:0][35:0] spare_word;
  logic [3:1]       spare_data;
  logic             spare_start;
  logic [3:0]       take;
  logic [3:0]       load;
  logic [3:0]       head_load;
  logic [3:0]       head_from_spare;
  logic [3:0]       spare_load;

  assign lane_read = ~spare_valid | take;
  assign load      = lane_read & ~lane_empty;

  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    assign head_from_spare[lane] = take[lane] & spare_valid[lane];
    assign head_load[lane]       = take[lane] ? (spare_valid[lane] | load[lane]) : (~head_valid[lane] & load[lane]);
    assign spare_load[lane]      = load[lane] & (take[lane] ? spare_valid[lane] : head_valid[lane]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[lane]  <= 1'b0;
        spare_valid[lane] <= 1'b0;
      end else if (take[lane]) begin
        head_valid[lane]  <= spare_valid[lane] | load[lane];
        spare_valid[lane] <= spare_valid[lane] & load[lane];
      end else begin
        head_valid[lane]  <= head_valid[lane] | load[lane];
        spare_valid[lane] <= spare_valid[lane] | (head_valid[lane] & load[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (head_load[lane]) begin
        head_word[lane] <= head_from_spare[lane] ? spare_word[lane] : lane_data[lane];
      end
      if (spare_load[lane]) begin
        spare_word[lane] <= lane_data[lane];
      end
    end
  end

  for (genvar lane = 1; lane < 4; lane++) begin : g_head_data
    logic arriving_data;

    assign arriving_data = lane_data[lane][35:32] == 4'b0000;

    always_ff @(posedge clk) begin
      if (head_load[lane]) begin
        head_data[lane] <= head_from_spare[lane] ? spare_data[lane] : arriving_data;
      end
      if (spare_load[lane]) begin
        spare_data[lane] <= arriving_data;
      end
    end
  end

  logic arriving_start;

  assign arriving_start = lane_data[0] == START_WORD;

  always_ff @(posedge clk) begin
    if (head_load[0]) begin
      head_start <= head_from_spare[0] ? spare_start : arriving_start;
    end
    if (spare_load[0]) begin
      spare_start <= arriving_start;
    end
  end

  // ===========================================================================
  // Lane history
  // ===========================================================================

  // Per lane, whether the last word taken was a control word, whether a
  // rise (a data word after control) was taken since reset, and how many words
  // were taken since the last rise. Lane 0 counts words since its last start
  // word instead.
  logic [3:1]      last_ctrl;
  logic [3:1]      rise_seen;
  logic [3:1][2:0] since_rise;
  logic [3:0]      since_start;
  logic [3:1]      rise;

  for (genvar lane = 1; lane < 4; lane++) begin : g_history
    assign rise[lane] = head_data[lane] & last_ctrl[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_ctrl[lane]  <= 1'b0;
        rise_seen[lane]  <= 1'b0;
        since_rise[lane] <= RISE_LONG;
      end else if (take[lane]) begin
        last_ctrl[lane] <= ~head_data[lane];
        if (rise[lane]) begin
          rise_seen[lane]  <= 1'b1;
          since_rise[lane] <= 3'd1;
        end else if (since_rise[lane] != RISE_LONG) begin
          since_rise[lane] <= since_rise[lane] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= START_LONG;
    end else if (take[0]) begin
      if (head_start) begin
        since_start <= 4'd1;
      end else if (since_start != START_LONG) begin
        since_start <= since_start + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Lane classification at a start in lane 0
  // ===========================================================================

  // A lane whose head is not a rise is either past this frame's rise
  // (leading, possibly already on the frame's terminate column) or still in
  // the previous frame (lagging). The nearer of the two rises is taken, from
  // the words counted since the lane's last rise and since lane 0's last
  // start. Minimum frames repeat every five columns, so in such traffic a lane
  // three or more words out can be matched to the wrong frame, which the next
  // start of a frame of another length then finds out of step.
  logic       all_valid;
  logic       in_step;
  logic [3:1] lead;
  logic [3:1] lag;
  logic [3:1] unknown;

  assign all_valid = &head_valid;
  assign in_step   = head_start & (&rise);

  for (genvar lane = 1; lane < 4; lane++) begin : g_class
    logic [3:0] twice;

    assign twice = {since_rise[lane], 1'b0};

    assign lead[lane]    = ~rise[lane] & rise_seen[lane] & (since_rise[lane] <= LEAD_MAX)
                         & (twice < since_start);
    assign lag[lane]     = ~rise[lane] & ~lead[lane] & (~head_data[lane] | rise_seen[lane]);
    assign unknown[lane] = head_data[lane] & ~last_ctrl[lane] & ~rise_seen[lane];
  end

  // ===========================================================================
  // Alignment state
  // ===========================================================================

  state_t          state;
  state_t          state_next;
  logic [3:1][2:0] hold;
  logic [3:1][2:0] hold_next;
  logic [3:1]      holding;
  logic [3:1]      lagging;
  logic [3:1][2:0] lag_count;
  logic            give_up;
  logic            lag_done;
  logic            emit;
  logic            lock;
  logic            lost;

  for (genvar lane = 1; lane < 4; lane++) begin : g_holding
    assign holding[lane] = hold[lane] != 3'd0;
  end

  assign lag_done = &(~lagging | (rise & head_valid[3:1]));

  always_comb begin
    state_next = state;
    take       = 4'b0000;
    hold_next  = hold;
    emit       = 1'b0;
    lock       = 1'b0;
    lost       = 1'b0;
    give_up    = 1'b0;

    case (state)
      SEEK: begin
        if (all_valid) begin
          if (!head_start) begin
            take = 4'b1111;
          end else if (in_step) begin
            take       = 4'b1111;
            emit       = 1'b1;
            lock       = 1'b1;
            state_next = LOCKED;
          end else if (|unknown) begin
            state_next = DROP;
          end else begin
            for (int lane = 1; lane < 4; lane++) begin
              hold_next[lane] = lead[lane] ? since_rise[lane] : 3'd0;
            end
            state_next = (|lag) ? LAG : LEAD;
          end
        end
      end

      // Leading lanes stay put while the others advance, one word per step.
      LEAD: begin
        if (&(head_valid | {holding, 1'b0})) begin
          take = ~{holding, 1'b0};
          for (int lane = 1; lane < 4; lane++) begin
            hold_next[lane] = holding[lane] ? hold[lane] - 3'd1 : 3'd0;
          end
          if (hold_next == '0) begin
            state_next = SEEK;
          end
        end
      end

      // Lagging lanes advance alone up to their rise. The start is then in
      // step, unless leading lanes remain to be held back.
      LAG: begin
        if (lag_done && |holding) begin
          state_next = LEAD;
        end else if (all_valid && in_step) begin
          take       = 4'b1111;
          emit       = 1'b1;
          lock       = 1'b1;
          state_next = LOCKED;
        end else begin
          for (int lane = 1; lane < 4; lane++) begin
            take[lane] = lagging[lane] & head_valid[lane] & ~rise[lane];
            if (take[lane] && lag_count[lane] == LAG_MAX) begin
              give_up = 1'b1;
            end
          end
          if (give_up) begin
            take       = 4'b0000;
            state_next = DROP;
          end
        end
      end

      DROP: begin
        hold_next = '0;
        if (all_valid) begin
          take       = 4'b1111;
          state_next = SEEK;
        end
      end

      LOCKED: begin
        if (all_valid) begin
          if (head_start && !in_step) begin
            lost       = 1'b1;
            state_next = SEEK;
          end else begin
            take = 4'b1111;
            emit = 1'b1;
          end
        end
      end

      default: begin
        state_next = SEEK;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= SEEK;
      hold    <= '0;
      lagging <= '0;
      aligned <= 1'b0;
    end else begin
      state <= state_next;
      hold  <= hold_next;
      if (state == SEEK) begin
        lagging <= lag;
      end
      if (lock) begin
        aligned <= 1'b1;
      end
    end
  end

  for (genvar lane = 1; lane < 4; lane++) begin : g_lag_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lag_count[lane] <= 3'd0;
      end else if (state != LAG) begin
        lag_count[lane] <= 3'd0;
      end else if (take[lane]) begin
        lag_count[lane] <= lag_count[lane] + 3'd1;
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
      col_start <= emit & head_start;
      col_cut   <= lost;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_column
    always_ff @(posedge clk) begin
      if (emit) begin
        col_data[32*lane +: 32] <= head_word[lane][31:0];
        col_ctrl[4*lane +: 4]   <= head_word[lane][35:32];
      end
    end
  end

endmodule
