// ---------------------------------------------------------------------------
// rx_framer.sv
// Frame delimiting of aligned receive columns
// ---------------------------------------------------------------------------

module rx_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_active,

  input  logic         col_valid,
  input  logic         col_start,
  input  logic         col_cut,
  input  logic [127:0] col_data,
  input  logic [15:0]  col_ctrl,

  output logic         load_valid,
  output logic [127:0] load_data,
  output logic [7:0]   load_index,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic [4:0]   beat_count,
  output logic [7:0]   beat_index,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_err
);

  localparam logic [7:0] TERMINATE = 8'hFD;

  // Stored bytes 0 to 4087 of beat 255 are the last a 4,096-byte frame holds.
  localparam logic [7:0] LAST_INDEX = 8'd255;
  localparam logic [4:0] LAST_COUNT = 5'd8;

  // ===========================================================================
  // Column decode
  // ===========================================================================

  logic [15:0] terminate;
  logic [15:0] first_ctrl;
  logic [15:0] keep;
  logic [4:0]  count;
  logic        ends;
  logic        ends_clean;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int b = 0; b < 16; b++) begin
      terminate[b]  = col_ctrl[b] & (col_data[8*b +: 8] == TERMINATE);
      first_ctrl[b] = col_ctrl[b] & ~seen;
      seen          = seen | col_ctrl[b];
      keep[b]       = ~seen;
    end
  end

  always_comb begin
    count = 5'd16;
    for (int b = 15; b >= 0; b--) begin
      if (col_ctrl[b]) begin
        count = 5'(b);
      end
    end
  end

  assign ends       = |col_ctrl;
  assign ends_clean = |(first_ctrl & terminate);

  // ===========================================================================
  // Frame state
  // ===========================================================================

  logic         in_frame;
  logic         in_frame_next;
  logic         start_bad;
  logic         start_bad_next;
  logic [7:0]   index;
  logic [7:0]   index_next;
  logic         event_beat;
  logic         event_close;
  logic         event_cut;
  logic         event_end;
  logic         event_err;
  logic [15:0]  event_keep;
  logic [4:0]   event_count;
  logic         cut_now;

  logic         f_beat;
  logic         f_close;
  logic         f_cut;
  logic         f_end;
  logic         f_err;
  logic [127:0] f_data;
  logic [15:0]  f_keep;
  logic [4:0]   f_count;
  logic [7:0]   f_index;

  assign cut_now = ~rx_active | col_cut;

  // Only lane 0 byte 0 of a start column is a control byte. Any other, such
  // as an error code in frame bytes 0 to 7, marks the frame bad, and its next
  // column ends it with no stored byte.
  assign start_bad_next = |col_ctrl[15:1];

  always_comb begin
    in_frame_next = in_frame;
    index_next    = index;
    event_beat    = 1'b0;
    event_close   = 1'b0;
    event_cut     = 1'b0;
    event_end     = 1'b0;
    event_err     = 1'b0;
    event_keep    = keep;
    event_count   = count;

    if (cut_now) begin
      event_cut     = in_frame;
      in_frame_next = 1'b0;
    end else if (col_valid) begin
      if (col_start) begin
        event_cut     = in_frame;
        in_frame_next = 1'b1;
        index_next    = 8'd0;
      end else if (in_frame) begin
        if (start_bad) begin
          event_close   = 1'b1;
          event_err     = 1'b1;
          in_frame_next = 1'b0;
        end else if (index == LAST_INDEX && count > LAST_COUNT) begin
          event_beat    = 1'b1;
          event_end     = 1'b1;
          event_err     = 1'b1;
          event_keep    = 16'h00FF;
          event_count   = LAST_COUNT;
          in_frame_next = 1'b0;
        end else if (count == 5'd0) begin
          event_close   = 1'b1;
          event_err     = ~ends_clean;
          in_frame_next = 1'b0;
        end else begin
          event_beat    = 1'b1;
          event_end     = ends;
          event_err     = ends & ~ends_clean;
          in_frame_next = ~ends;
          index_next    = index + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame  <= 1'b0;
      start_bad <= 1'b0;
      index     <= 8'd0;
      f_beat    <= 1'b0;
      f_close   <= 1'b0;
      f_cut     <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      index    <= index_next;
      f_beat   <= event_beat;
      f_close  <= event_close;
      f_cut    <= event_cut;
      if (!cut_now && col_valid && col_start) begin
        start_bad <= start_bad_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_beat || event_close) begin
      f_end   <= event_end;
      f_err   <= event_err;
      f_data  <= col_data;
      f_keep  <= event_keep;
      f_count <= event_count;
      f_index <= index;
    end
  end

  assign load_valid = f_beat;
  assign load_data  = f_data;
  assign load_index = f_index;

  // ===========================================================================
  // Last-beat hold
  // ===========================================================================

  // A full beat is held until the next column shows whether the frame ended
  // on it (terminate in byte 0 of that column). A frame that ends before its
  // first stored byte has no beat held, so it leaves as one errored beat with
  // an empty keep.
  logic         h_valid;
  logic         h_last;
  logic         h_err;
  logic [127:0] h_data;
  logic [15:0]  h_keep;
  logic [4:0]   h_count;
  logic [7:0]   h_index;
  logic         release_now;
  logic         release_last;
  logic         release_err;
  logic         release_empty;

  always_comb begin
    release_now   = 1'b0;
    release_last  = 1'b0;
    release_err   = 1'b0;
    release_empty = 1'b0;
    if (h_valid && h_last) begin
      release_now  = 1'b1;
      release_last = 1'b1;
      release_err  = h_err;
    end else if (h_valid && f_beat) begin
      release_now = 1'b1;
    end else if (h_valid && (f_close || f_cut)) begin
      release_now  = 1'b1;
      release_last = 1'b1;
      release_err  = f_cut | f_err;
    end else if (f_close || f_cut) begin
      release_now   = 1'b1;
      release_last  = 1'b1;
      release_err   = 1'b1;
      release_empty = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid    <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      h_valid    <= f_beat | (h_valid & ~release_now);
      beat_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (f_beat) begin
      h_last  <= f_end;
      h_err   <= f_err;
      h_data  <= f_data;
      h_keep  <= f_keep;
      h_count <= f_count;
      h_index <= f_index;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      beat_data  <= h_data;
      beat_keep  <= release_empty ? 16'h0000 : h_keep;
      beat_count <= release_empty ? 5'd0 : h_count;
      beat_index <= release_empty ? 8'd0 : h_index;
      beat_first <= release_empty | (h_index == 8'd0);
      beat_last  <= release_last;
      beat_err   <= release_err;
    end
  end

endmodule
