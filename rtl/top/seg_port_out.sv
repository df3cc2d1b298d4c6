// ---------------------------------------------------------------------------
// seg_port_out.sv
// Per-port window buffers and txs sequencer
// ---------------------------------------------------------------------------

module seg_port_out (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // Rotated payload of this port
  input  logic              write_valid,
  input  logic [511:0]      write_data,
  input  logic [11:0]       write_frame_pos,
  input  logic [6:0]        write_frame_end,
  input  logic [1:0]        write_quarter,
  input  logic [63:0]       write_current_bytes,
  input  logic [63:0]       write_carry_bytes,
  input  logic [6:0]        write_count,
  input  logic              write_close,
  output logic              write_space,
  output logic              carry_busy,
  output logic [5:0]        carry_limit,
  output logic [1:0]        carry_quarter,
  output logic              port_idle,

  // Closed segments, and their payload sums three cycles later
  input  logic [11:0]       close_length,
  input  logic              close_first,
  input  logic              close_last,
  input  logic              close_abort,
  input  logic              sum_push,
  input  logic [15:0]       sum_value,

  // Header former
  output logic              segment_waiting,
  output logic              header_request,
  output logic [15:0]       segment_sum,
  output logic              segment_summed,
  output logic [11:0]       segment_length,
  output logic              segment_first,
  output logic              segment_last,
  input  logic              header_grant,
  input  logic [127:0]      header_data,
  input  logic [15:0]       header_keep,
  input  logic [2:0]        header_beat,
  input  logic              header_final,
  input  logic [11:0]       header_frame_length,
  output logic              header_taken,

  output logic              txs_valid,
  input  logic              txs_ready,
  output logic [127:0]      txs_data,
  output logic [15:0]       txs_keep,
  output logic              txs_hdr,
  output logic [7:0]        txs_index,
  output logic              txs_last,
  output logic [11:0]       txs_len
);

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_FILL = 2'd1;
  localparam logic [1:0] BUFFER_FULL = 2'd2;

  // ===========================================================================
  // Window buffers
  // ===========================================================================

  // Each buffer holds one 64-byte window of frame bytes at their offsets
  // modulo 64, turned by a whole number of quarters that the buffer keeps,
  // so the rotator moves bytes by 0 to 15 places only. An operation fills the current window and carries its
  // remaining bytes into the other buffer, which must then be free.
  logic [1:0][511:0] buffer_data;
  logic [1:0][1:0]   buffer_state;
  logic [1:0][5:0]   buffer_window;
  logic [1:0][1:0]   buffer_quarter;
  logic [1:0][5:0]   buffer_low;
  logic [1:0][6:0]   buffer_high;
  logic [1:0]        buffer_last;
  logic              fill;
  logic              carry_buffer;

  logic [5:0]  write_offset;
  logic [5:0]  write_window;
  logic [6:0]  write_end;
  logic        write_cross;
  logic        write_any;
  logic        fill_toggle;

  assign carry_buffer = ~fill;
  assign write_offset = write_frame_pos[5:0];
  assign write_window = write_frame_pos[11:6];
  assign write_end    = write_frame_end;
  assign write_cross  = write_end > 7'd64;
  assign write_any    = write_valid & ((write_count != 7'd0) | write_close);
  assign fill_toggle  = write_close ? ~write_cross : (write_end >= 7'd64);


  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_byte
      always_ff @(posedge core_clk) begin
        if (write_valid & ((fill == 1'(buffer)) ? write_current_bytes[byte_index] : write_carry_bytes[byte_index])) begin
          buffer_data[buffer][8*byte_index +: 8] <= write_data[8*byte_index +: 8];
        end
      end
    end
  end

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  // Quarters are sent in frame order as soon as they are complete. A full
  // buffer is taken over: its description moves to the drain registers and
  // the buffer is free again for bytes below the next quarter to be sent,
  // so the carry of the next operation need not wait for the whole window.
  logic        send;
  logic [1:0]  quarter;
  logic        fresh;
  logic        header_mode;
  logic        draining;
  logic        drain_buffer;
  logic [5:0]  drain_window;
  logic [1:0]  drain_quarter;
  logic [5:0]  drain_low;
  logic [6:0]  drain_high;
  logic        drain_last;

  logic        source_buffer;
  logic        source_full;
  logic        source_live;
  logic [5:0]  source_window;
  logic [1:0]  source_quarter;
  logic [1:0]  stored_quarter;
  logic [5:0]  source_low;
  logic [6:0]  source_high;
  logic        source_last;
  logic [1:0]  quarter_now;
  logic [6:0]  quarter_start;
  logic [6:0]  quarter_end;
  logic        quarter_ready;
  logic        quarter_final;
  logic        buffer_empty;
  logic        load;
  logic        send_payload;
  logic        take;
  logic        window_done;
  logic        abort_done;
  logic        header_done;
  logic        segment_done;
  logic [15:0] payload_keep;

  assign source_live   = buffer_state[send] != BUFFER_FREE;
  assign source_buffer = draining ? drain_buffer : send;
  assign source_full   = draining | (buffer_state[send] == BUFFER_FULL);
  assign source_window  = draining ? drain_window : buffer_window[send];
  assign source_quarter = draining ? drain_quarter : buffer_quarter[send];
  assign source_low    = draining ? drain_low : buffer_low[send];
  assign source_high   = draining ? drain_high : buffer_high[send];
  assign source_last   = draining ? drain_last : buffer_last[send];

  assign quarter_now   = fresh ? source_low[5:4] : quarter;
  assign quarter_start = {1'b0, quarter_now, 4'd0};
  assign quarter_end    = quarter_start + 7'd16;
  assign stored_quarter = quarter_now - source_quarter;
  assign buffer_empty  = source_full & ({1'b0, source_low} == source_high);
  assign quarter_ready = (draining | source_live) & ~buffer_empty
                       & ((source_full & (source_high > quarter_start)) | (source_high >= quarter_end));
  assign quarter_final = source_full & (source_high <= quarter_end);

  assign load         = ~txs_valid | txs_ready;
  assign send_payload = load & ~header_mode & quarter_ready;
  assign take         = ~draining & ~header_mode & (buffer_state[send] == BUFFER_FULL);
  assign window_done  = ~header_mode & (buffer_empty | (send_payload & quarter_final));

  // Bytes below this limit of the buffer being drained are already sent
  assign carry_busy    = draining & (drain_buffer == carry_buffer);
  assign carry_limit   = fresh ? drain_low : {quarter, 4'd0};
  assign carry_quarter = drain_quarter;
  assign write_space  = (buffer_state[fill] != BUFFER_FULL) & ~(draining & (drain_buffer == fill))
                      & (buffer_state[carry_buffer] == BUFFER_FREE);

  // ===========================================================================
  // Payload select
  // ===========================================================================

  // The fields that steer the payload select are updated here, and the
  // select is registered one-hot from their next values. Decoding it from
  // the current state in the same cycle as the 128-bit select missed timing.
  logic [1:0][5:0] buffer_low_next;
  logic [1:0][1:0] buffer_quarter_next;
  logic            send_next;
  logic            draining_next;
  logic            drain_buffer_next;
  logic [5:0]      drain_low_next;
  logic [1:0]      drain_quarter_next;
  logic            fresh_next;
  logic [1:0]      quarter_next;
  logic            source_buffer_next;
  logic [5:0]      source_low_next;
  logic [1:0]      source_quarter_next;
  logic [1:0]      quarter_now_next;
  logic [1:0]      stored_quarter_next;
  logic [7:0]      payload_select;
  logic [127:0]    payload_data;

  always_comb begin
    buffer_low_next     = buffer_low;
    buffer_quarter_next = buffer_quarter;
    send_next           = send;
    draining_next       = draining;
    drain_buffer_next   = drain_buffer;
    drain_low_next      = drain_low;
    drain_quarter_next  = drain_quarter;
    fresh_next          = fresh;
    quarter_next        = quarter;

    if (take) begin
      send_next          = ~send;
      drain_buffer_next  = send;
      drain_low_next     = buffer_low[send];
      drain_quarter_next = buffer_quarter[send];
      draining_next      = ~window_done;
    end else if (window_done) begin
      draining_next = 1'b0;
    end

    if (window_done) begin
      fresh_next = 1'b1;
    end else if (send_payload) begin
      quarter_next = quarter_now + 2'd1;
      fresh_next   = 1'b0;
    end

    if (write_any) begin
      if (buffer_state[fill] == BUFFER_FREE) begin
        buffer_quarter_next[fill] = write_quarter;
        buffer_low_next[fill]     = write_offset;
      end
      if (write_cross) begin
        buffer_quarter_next[carry_buffer] = write_quarter;
        buffer_low_next[carry_buffer]     = '0;
      end
    end
  end

  assign source_buffer_next  = draining_next ? drain_buffer_next : send_next;
  assign source_low_next     = draining_next ? drain_low_next : buffer_low_next[send_next];
  assign source_quarter_next = draining_next ? drain_quarter_next : buffer_quarter_next[send_next];
  assign quarter_now_next    = fresh_next ? source_low_next[5:4] : quarter_next;
  assign stored_quarter_next = quarter_now_next - source_quarter_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      payload_select <= 8'b0000_0001;
    end else begin
      for (int line = 0; line < 8; line++) begin
        payload_select[line] <= ({source_buffer_next, stored_quarter_next} == 3'(line));
      end
    end
  end

  always_comb begin
    payload_data = '0;
    for (int line = 0; line < 8; line++) begin
      payload_data = payload_data | ({128{payload_select[line]}} & buffer_data[line / 4][128*(line % 4) +: 128]);
    end
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      payload_keep[byte_index] = (quarter_start + 7'(byte_index) >= {1'b0, source_low})
                               & (quarter_start + 7'(byte_index) < source_high);
    end
  end

  // ===========================================================================
  // Closed segments
  // ===========================================================================

  // At most two segments wait for their header: a third cannot start before
  // the buffer behind the first header has been sent. A segment enters at
  // its close and its payload sum follows on a fixed latency of three
  // cycles, before the entry can have been reused.
  logic [1:0][15:0] queue_sum;
  logic [1:0][11:0] queue_length;
  logic [1:0]       queue_first;
  logic [1:0]       queue_last;
  logic [1:0]       queue_abort;
  logic [1:0]       queue_summed;
  logic             close_push;
  logic             sum_pointer;
  logic             queue_write;
  logic             queue_read;
  logic [1:0]       queue_count;
  logic             queue_valid;

  assign close_push     = write_valid & write_close;
  assign queue_valid    = queue_count != 2'd0;
  assign segment_summed = queue_summed[queue_read];
  assign segment_sum    = queue_sum[queue_read];
  assign segment_length = queue_length[queue_read];
  assign segment_first  = queue_first[queue_read];
  assign segment_last   = queue_last[queue_read];

  assign segment_waiting = queue_valid & ~queue_abort[queue_read];
  // The request rises with the final payload quarter in sight, so the
  // former is ready when the header turn comes.
  assign header_request  = (header_mode | (source_last & quarter_final & quarter_ready)) & segment_waiting;
  assign abort_done     = header_mode & queue_valid & queue_abort[queue_read];
  assign header_taken   = load & header_mode & header_grant;
  assign header_done    = header_taken & header_final;
  assign segment_done   = abort_done | header_done;
  assign port_idle      = queue_count == 2'd0;

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (sum_push & (sum_pointer == 1'(entry))) begin
        queue_sum[entry] <= sum_value;
      end
      if (close_push & (queue_write == 1'(entry))) begin
        queue_length[entry] <= close_length;
        queue_first[entry]  <= close_first;
        queue_last[entry]   <= close_last;
        queue_abort[entry]  <= close_abort;
      end
    end
  end

  // ===========================================================================
  // Buffer and sequencer state
  // ===========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_state  <= {BUFFER_FREE, BUFFER_FREE};
      buffer_window <= '0;
      buffer_quarter <= '0;
      buffer_low    <= '0;
      buffer_high   <= '0;
      buffer_last   <= '0;
      fill          <= 1'b0;
      send          <= 1'b0;
      draining      <= 1'b0;
      drain_buffer  <= 1'b0;
      drain_window  <= '0;
      drain_quarter <= '0;
      drain_low     <= '0;
      drain_high    <= '0;
      drain_last    <= 1'b0;
      quarter       <= '0;
      fresh         <= 1'b1;
      header_mode   <= 1'b0;
      queue_write   <= 1'b0;
      queue_read    <= 1'b0;
      queue_count   <= '0;
      queue_summed  <= '0;
      sum_pointer   <= 1'b0;
    end else begin
      buffer_low     <= buffer_low_next;
      buffer_quarter <= buffer_quarter_next;
      send           <= send_next;
      draining       <= draining_next;
      drain_buffer   <= drain_buffer_next;
      drain_low      <= drain_low_next;
      drain_quarter  <= drain_quarter_next;
      fresh          <= fresh_next;
      quarter        <= quarter_next;

      // A taken buffer is free at once, and a write into it the same cycle
      // is ordered after this
      if (take) begin
        buffer_state[send] <= BUFFER_FREE;
        drain_window       <= buffer_window[send];
        drain_high         <= buffer_high[send];
        drain_last         <= buffer_last[send];
      end

      if (window_done) begin
        header_mode <= source_last;
      end

      if (write_any) begin
        if (buffer_state[fill] == BUFFER_FREE) begin
          buffer_window[fill] <= write_window;
        end
        buffer_high[fill]  <= write_cross ? 7'd64 : write_end;
        buffer_state[fill] <= ((write_end >= 7'd64) | write_close) ? BUFFER_FULL : BUFFER_FILL;
        buffer_last[fill]  <= write_close & ~write_cross;
        if (write_cross) begin
          buffer_window[carry_buffer] <= write_window + 6'd1;
          buffer_high[carry_buffer]   <= write_end - 7'd64;
          buffer_state[carry_buffer]  <= write_close ? BUFFER_FULL : BUFFER_FILL;
          buffer_last[carry_buffer]   <= write_close;
        end
        if (fill_toggle) begin
          fill <= ~fill;
        end
      end

      if (segment_done) begin
        header_mode <= 1'b0;
      end

      if (close_push) begin
        queue_write <= ~queue_write;
      end
      if (segment_done) begin
        queue_read <= ~queue_read;
      end
      queue_count   <= queue_count + {1'b0, close_push} - {1'b0, segment_done};
      if (sum_push) begin
        sum_pointer <= ~sum_pointer;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (close_push & (queue_write == 1'(entry))) begin
          queue_summed[entry] <= 1'b0;
        end else if (sum_push & (sum_pointer == 1'(entry))) begin
          queue_summed[entry] <= 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      txs_valid <= 1'b0;
      txs_last  <= 1'b0;
      txs_hdr   <= 1'b0;
    end else if (load) begin
      txs_valid <= send_payload | header_taken;
      txs_hdr   <= header_taken;
      txs_last  <= header_done;
    end
  end

  // A payload beat is sent only outside header mode and a header beat only
  // in it, so the registered mode selects the data instead of send_payload.
  always_ff @(posedge core_clk) begin
    if (send_payload | header_taken) begin
      if (header_mode) begin
        txs_data  <= header_data;
        txs_keep  <= header_keep;
        txs_index <= {5'd0, header_beat};
        txs_len   <= header_frame_length;
      end else begin
        txs_data  <= payload_data;
        txs_keep  <= payload_keep;
        txs_index <= {source_window, quarter_now};
      end
    end
  end

  always_ff @(posedge core_clk) if (core_rst_n) begin
    assert (payload_select == 8'(1) << {source_buffer, stored_quarter})
      else $error("seg_port_out: registered payload select differs from the sequencer");
  end

  always_ff @(posedge core_clk) begin
    if (close_push) begin
      assert (queue_count != 2'd2)
        else $error("seg_port_out: closed segment queue overflow");
    end
    if (write_any) begin
      assert ((buffer_state[fill] != BUFFER_FULL) & (~write_cross | (buffer_state[carry_buffer] == BUFFER_FREE)))
        else $error("seg_port_out: write into a buffer still to be sent");
    end
  end

endmodule
