// ---------------------------------------------------------------------------
// egress_output.sv
// Egress chunk queue, beat packing and m_axis register
// ---------------------------------------------------------------------------

module egress_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chunk_valid,
  input  logic [511:0] chunk_data,
  input  logic [26:0]  chunk_info,

  output logic         credit_return,

  input  logic         patch_ready,
  output logic         patch_pop,
  input  logic [15:0]  patch_total_len,
  input  logic [15:0]  patch_ip_checksum,
  input  logic [31:0]  patch_ack,
  input  logic [15:0]  patch_window,
  input  logic         patch_psh,
  input  logic [15:0]  patch_tcp_checksum,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tdest,

  output logic         stat_m_datagram,
  output logic [7:0]   stat_m_frames
);

  typedef struct packed {
    logic [5:0] fill;
    logic [6:0] total;
    logic       first;
    logic       last;
    logic       header;
    logic       merged;
    logic [1:0] port;
    logic [7:0] frames;
  } info_t;

  // ===========================================================================
  // Chunk queue
  // ===========================================================================

  // Five entries cover the credit loop from a read grant to the chunk leaving
  // the queue, so the reader can move one chunk per cycle.
  logic [511:0] queue_data [5];
  info_t        queue_info [5];
  logic [4:0]   write_slot;
  logic [4:0]   read_slot;
  logic [2:0]   count;
  logic         pop;
  logic [511:0] head_data;
  info_t        head;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 5; e++) begin
      if (chunk_valid & write_slot[e]) begin
        queue_data[e] <= chunk_data;
        queue_info[e] <= chunk_info;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 5'b00001;
      read_slot  <= 5'b00001;
      count      <= 3'd0;
    end else begin
      if (chunk_valid) begin
        write_slot <= {write_slot[3:0], write_slot[4]};
      end
      if (pop) begin
        read_slot <= {read_slot[3:0], read_slot[4]};
      end
      count <= count + {2'd0, chunk_valid} - {2'd0, pop};
    end
  end

  always_comb begin
    head_data = '0;
    head      = '0;
    for (int e = 0; e < 5; e++) begin
      head_data = head_data | ({512{read_slot[e]}} & queue_data[e]);
      head      = head | ({$bits(info_t){read_slot[e]}} & queue_info[e]);
    end
  end

  assign credit_return = pop;

  // ===========================================================================
  // Beat packing
  // ===========================================================================

  // Bytes below the head chunk's fill come from the held bytes of earlier
  // chunks. A chunk that fills the beat leaves its rotated bytes as the held
  // bytes of the next beat, and a last chunk that overflows sends them in a
  // tail beat one cycle later.
  logic [511:0] held;
  logic         first_pending;
  logic         tail_pending;
  logic [5:0]   tail_count;
  logic         out_free;
  logic         head_ok;
  logic         full;
  logic         over;
  logic         beat_needed;
  logic         send;
  logic         take;
  logic         first_now;
  logic [511:0] packed_data;
  logic [63:0]  keep_held;

  // A tail beat is made of held bytes only.
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      keep_held[j]          = tail_pending | (j < int'(head.fill));
      packed_data[8*j +: 8] = keep_held[j] ? held[8*j +: 8] : head_data[8*j +: 8];
    end
  end

  assign out_free    = !m_axis_tvalid | m_axis_tready;
  assign full        = head.total[6];
  assign over        = full & (head.total[5:0] != 6'd0);
  assign beat_needed = full | head.last;
  assign first_now   = head.first | first_pending;
  assign head_ok     = (count != 3'd0) & !tail_pending & !(head.header & !patch_ready);
  assign take        = head_ok & (!beat_needed | out_free);
  assign send        = (take & beat_needed) | (tail_pending & out_free);
  assign pop         = take;
  assign patch_pop   = take & beat_needed & first_now & head.merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      tail_pending  <= 1'b0;
    end else begin
      if (take) begin
        first_pending <= first_now & !beat_needed;
        tail_pending  <= head.last & over;
      end else if (tail_pending & out_free) begin
        tail_pending <= 1'b0;
      end
    end
  end

  // Each held byte loads from the head chunk, except the bytes below the fill
  // of a chunk that does not fill its beat.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 64; j++) begin
      if (take & (full | !keep_held[j])) begin
        held[8*j +: 8] <= head_data[8*j +: 8];
      end
    end
    if (take) begin
      tail_count <= head.total[5:0];
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  // The IPoIB header replaces stored bytes 2 and 3 by the EtherType from
  // stored bytes 4 and 5 followed by two zero bytes.
  logic [511:0] data;
  logic [6:0]   beat_count;
  logic         beat_last;
  logic [1:0]   port;
  logic [7:0]   frames;
  logic [7:0]   out_frames;

  always_comb begin
    data = packed_data;
    if (!tail_pending & first_now) begin
      data[15:0]  = packed_data[31:16];
      data[31:16] = 16'd0;
    end
    if (!tail_pending & first_now & head.merged) begin
      data[8*6 +: 8]  = patch_total_len[15:8];
      data[8*7 +: 8]  = patch_total_len[7:0];
      data[8*14 +: 8] = patch_ip_checksum[15:8];
      data[8*15 +: 8] = patch_ip_checksum[7:0];
      data[8*32 +: 8] = patch_ack[31:24];
      data[8*33 +: 8] = patch_ack[23:16];
      data[8*34 +: 8] = patch_ack[15:8];
      data[8*35 +: 8] = patch_ack[7:0];
      data[8*37+3]    = patch_psh;
      data[8*38 +: 8] = patch_window[15:8];
      data[8*39 +: 8] = patch_window[7:0];
      data[8*40 +: 8] = patch_tcp_checksum[15:8];
      data[8*41 +: 8] = patch_tcp_checksum[7:0];
    end
  end

  always_comb begin
    if (tail_pending) begin
      beat_count = {1'b0, tail_count};
      beat_last  = 1'b1;
    end else begin
      beat_count = full ? 7'd64 : head.total;
      beat_last  = head.last & !over;
    end
  end

  // Port and frame count hold from the datagram's last chunk to its tail.
  always_ff @(posedge clk) begin
    if (take) begin
      port   <= head.port;
      frames <= head.frames;
    end
  end

  // TVALID and TLAST are reset, so that no control output of the stream is
  // unknown after reset; the data, keep and destination are qualified by
  // TVALID.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      if (out_free) begin
        m_axis_tvalid <= send;
      end
      if (send) begin
        m_axis_tlast <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      m_axis_tdata <= data;
      m_axis_tdest <= tail_pending ? port : head.port;
      out_frames   <= tail_pending ? frames : head.frames;
      for (int j = 0; j < 64; j++) begin
        m_axis_tkeep[j] <= j < int'(beat_count);
      end
    end
  end

  // ===========================================================================
  // Statistics
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_m_datagram <= 1'b0;
      stat_m_frames   <= 8'd0;
    end else begin
      stat_m_datagram <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      stat_m_frames   <= (m_axis_tvalid & m_axis_tready & m_axis_tlast) ? out_frames : 8'd0;
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert (!(chunk_valid & (count == 3'd5)))
      else $error("egress_output: chunk queue overflow");
    assert (!(patch_pop & !patch_ready))
      else $error("egress_output: header patched before its checksum");
  end

endmodule
