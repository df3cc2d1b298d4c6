// ---------------------------------------------------------------------------
// egress_output.sv
// Egress beat queue, header patch and m_axis register
// ---------------------------------------------------------------------------

module egress_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push_first,
  input  logic [528:0] beat_first,
  input  logic         push_second,
  input  logic [528:0] beat_second,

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
  output logic [4:0]   stat_m_frames
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   count;
    logic         first;
    logic         last;
    logic         merged;
    logic [1:0]   port;
    logic [4:0]   frames;
  } beat_t;

  // ===========================================================================
  // Beat queue
  // ===========================================================================

  // Six entries cover the credit loop from a read grant to the beat leaving
  // the queue, so the reader can send one beat per cycle.
  beat_t      queue [DEPTH];
  beat_t      head;
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [2:0] count;
  logic [2:0] second_slot;
  logic       pop;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  assign second_slot = next_slot(write_slot);
  assign head        = queue[read_slot];

  always_ff @(posedge clk) begin
    if (push_first) begin
      queue[write_slot] <= beat_first;
    end
    if (push_second) begin
      queue[second_slot] <= beat_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_slot  <= 3'd0;
      count      <= 3'd0;
    end else begin
      if (push_first & push_second) begin
        write_slot <= next_slot(second_slot);
      end else if (push_first) begin
        write_slot <= second_slot;
      end
      if (pop) begin
        read_slot <= next_slot(read_slot);
      end
      count <= count + {2'd0, push_first} + {2'd0, push_second} - {2'd0, pop};
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic       out_free;
  logic       head_patched;
  logic [4:0] out_frames;

  assign out_free      = !m_axis_tvalid | m_axis_tready;
  assign head_patched  = head.first & head.merged;
  assign pop           = out_free & (count != 3'd0) & (!head_patched | patch_ready);
  assign patch_pop     = pop & head_patched;
  assign credit_return = pop;

  // The IPoIB header replaces stored bytes 2 and 3 by the EtherType from
  // stored bytes 4 and 5 followed by two zero bytes.
  logic [511:0] data;

  always_comb begin
    data = head.data;
    if (head.first) begin
      data[15:0]  = head.data[31:16];
      data[31:16] = 16'd0;
    end
    if (head_patched) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= data;
      m_axis_tlast <= head.last;
      m_axis_tdest <= head.port;
      out_frames   <= head.frames;
      for (int j = 0; j < 64; j++) begin
        m_axis_tkeep[j] <= j < int'(head.count);
      end
    end
  end

  // ===========================================================================
  // Statistics
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_m_datagram <= 1'b0;
      stat_m_frames   <= 5'd0;
    end else begin
      stat_m_datagram <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      stat_m_frames   <= (m_axis_tvalid & m_axis_tready & m_axis_tlast) ? out_frames : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    assert ({1'b0, count} + {3'd0, push_first} + {3'd0, push_second} <= 4'(DEPTH) + {3'd0, pop})
      else $error("egress_output: beat queue overflow");
    assert (!(push_second & !push_first))
      else $error("egress_output: second beat without a first");
  end

endmodule
