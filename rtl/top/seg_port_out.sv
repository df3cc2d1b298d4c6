// ---------------------------------------------------------------------------
// seg_port_out.sv
// Per-port beat ring and txs sequencer
// ---------------------------------------------------------------------------

module seg_port_out (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // Rotated payload of this port
  input  logic              write_valid,
  input  logic [511:0]      write_data,
  input  logic [63:0]       write_mask,
  input  logic [11:0]       write_frame_pos,
  input  logic [6:0]        write_count,
  input  logic              write_segment_start,
  input  logic              write_close,
  output logic              write_blocked,

  // Header of the segment being sent
  input  logic              header_ready,
  input  logic              header_skip,
  input  logic [6:0]        header_end,
  input  logic [11:0]       frame_length,
  output logic [2:0]        header_beat,
  input  logic [127:0]      header_data,
  output logic              header_done,

  output logic              txs_valid,
  input  logic              txs_ready,
  output logic [127:0]      txs_data,
  output logic [15:0]       txs_keep,
  output logic              txs_hdr,
  output logic [7:0]        txs_index,
  output logic              txs_last,
  output logic [11:0]       txs_len
);

  // ===========================================================================
  // Ring of beats
  // ===========================================================================

  // Beat k of a frame lives in slot k mod 8 and only ever takes quarter
  // k mod 4 of the rotated data, so the write side needs no crossbar.
  logic [7:0]             slot_valid;
  logic [7:0]             slot_complete;
  logic [7:0][7:0]        slot_index;
  logic [7:0]             slot_first;
  logic [7:0]             slot_tag;
  logic [7:0][127:0]      slot_data;
  logic [7:0][15:0]       slot_keep;

  logic [11:0] last_pos;
  logic [7:0]  first_beat;
  logic [7:0]  last_beat;
  logic [7:0]  slot_write;
  logic [7:0]  slot_merge;
  logic [7:0]  slot_write_complete;
  logic [7:0][7:0]  slot_write_index;
  logic [7:0][15:0] slot_write_keep;
  logic        write_tag;
  logic [7:0]  slot_free;

  assign last_pos   = write_frame_pos + {5'd0, write_count} - 12'd1;
  assign first_beat = write_frame_pos[11:4];
  assign last_beat  = last_pos[11:4];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0]  distance;
      logic [7:0]  index;
      logic [15:0] keep;
      distance = 3'(slot) - first_beat[2:0];
      index    = first_beat + {5'd0, distance};
      keep     = write_mask[16*(slot % 4) +: 16];
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if ((index == first_beat) & (4'(byte_index) < write_frame_pos[3:0])) begin
          keep[byte_index] = 1'b0;
        end
        if ((index == last_beat) & (4'(byte_index) > last_pos[3:0])) begin
          keep[byte_index] = 1'b0;
        end
      end
      slot_write[slot]          = write_valid & (write_count != 7'd0) & ({5'd0, distance} <= last_beat - first_beat);
      slot_write_index[slot]    = index;
      slot_write_keep[slot]     = keep;
      slot_write_complete[slot] = (index != last_beat) | (last_pos[3:0] == 4'hF) | write_close;
      slot_merge[slot]          = slot_valid[slot] & ~slot_complete[slot] & (slot_index[slot] == index)
                                & (slot_tag[slot] == write_tag);
    end
  end

  // A beat shared by two operations stays incomplete, and unsent, until the
  // second one fills it or the segment closes.
  assign write_blocked = |(slot_write & slot_valid & ~slot_merge);

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  typedef enum logic [1:0] {
    SEND_SEEK,
    SEND_RUN,
    SEND_HEADER
  } send_state_t;

  send_state_t state;
  logic [7:0]  next_index;
  logic        send_tag;
  logic        load;
  logic        load_payload;
  logic        load_header;
  logic [2:0]  payload_slot;
  logic        payload_found;

  always_comb begin
    payload_found = 1'b0;
    payload_slot  = next_index[2:0];
    if (state == SEND_SEEK) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_valid[slot] & slot_first[slot] & (slot_tag[slot] == send_tag)) begin
          payload_found = slot_complete[slot];
          payload_slot  = 3'(slot);
        end
      end
    end else if (state == SEND_RUN) begin
      payload_found = slot_valid[next_index[2:0]] & slot_complete[next_index[2:0]]
                    & (slot_index[next_index[2:0]] == next_index)
                    & (slot_tag[next_index[2:0]] == send_tag);
    end
  end

  logic [2:0]  header_last_beat;
  logic        header_final;

  assign header_last_beat = 3'((header_end - 7'd1) >> 4);
  assign header_final     = header_beat == header_last_beat;

  assign load         = ~txs_valid | txs_ready;
  assign load_payload = load & payload_found;
  assign load_header  = load & (state == SEND_HEADER) & ~header_skip;
  assign header_done  = (state == SEND_HEADER) & (header_skip | (load & header_final));

  assign slot_free = load_payload ? (8'd1 << payload_slot) : 8'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state       <= SEND_SEEK;
      next_index  <= '0;
      send_tag    <= 1'b0;
      header_beat <= '0;
    end else begin
      case (state)
        SEND_SEEK: begin
          if (load_payload) begin
            state      <= SEND_RUN;
            next_index <= slot_index[payload_slot] + 8'd1;
          end else if (header_ready & ~payload_found) begin
            state       <= SEND_HEADER;
            header_beat <= '0;
          end
        end

        SEND_RUN: begin
          if (load_payload) begin
            next_index <= next_index + 8'd1;
          end else if (header_ready & ~payload_found) begin
            state       <= SEND_HEADER;
            header_beat <= '0;
          end
        end

        default: begin
          if (header_done) begin
            state    <= SEND_SEEK;
            send_tag <= ~send_tag;
          end else if (load_header) begin
            header_beat <= header_beat + 3'd1;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Slot state
  // ===========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_valid    <= '0;
      slot_complete <= '0;
      write_tag     <= 1'b0;
    end else begin
      if (write_valid & ~write_blocked & write_close) begin
        write_tag <= ~write_tag;
      end
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_write[slot] & ~write_blocked) begin
          slot_valid[slot]    <= 1'b1;
          slot_complete[slot] <= slot_write_complete[slot];
        end else if (slot_free[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_write[slot] & ~write_blocked) begin
        slot_index[slot] <= slot_write_index[slot];
        slot_tag[slot]   <= write_tag;
        if (slot_merge[slot]) begin
          slot_keep[slot] <= slot_keep[slot] | slot_write_keep[slot];
        end else begin
          slot_first[slot] <= write_segment_start & (slot_write_index[slot] == first_beat);
          slot_keep[slot]  <= slot_write_keep[slot];
        end
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
          if (slot_write_keep[slot][byte_index]) begin
            slot_data[slot][8*byte_index +: 8] <= write_data[128*(slot % 4) + 8*byte_index +: 8];
          end
        end
      end
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic [15:0] header_keep;
  logic [7:0]  header_base;

  assign header_base = {1'b0, header_beat, 4'd0};

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      header_keep[byte_index] = (header_base + 8'(byte_index) >= 8'd12)
                              & (header_base + 8'(byte_index) < {1'b0, header_end});
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      txs_valid <= 1'b0;
      txs_last  <= 1'b0;
      txs_hdr   <= 1'b0;
    end else if (load) begin
      txs_valid <= load_payload | load_header;
      txs_hdr   <= load_header;
      txs_last  <= load_header & header_final;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_payload) begin
      txs_data  <= slot_data[payload_slot];
      txs_keep  <= slot_keep[payload_slot];
      txs_index <= slot_index[payload_slot];
      txs_len   <= frame_length;
    end else if (load_header) begin
      txs_data  <= header_data;
      txs_keep  <= header_keep;
      txs_index <= {5'd0, header_beat};
      txs_len   <= frame_length;
    end
  end

endmodule
