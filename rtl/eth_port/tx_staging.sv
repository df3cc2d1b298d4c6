// ---------------------------------------------------------------------------
// tx_staging.sv
// Staging controller for the two transmit slots
// ---------------------------------------------------------------------------

module tx_staging (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 frame_rst_n,

  // Beats from the top
  input  logic                 txs_valid,
  output logic                 txs_ready,
  input  logic [127:0]         txs_data,
  input  logic [15:0]          txs_keep,
  input  logic                 txs_hdr,
  input  logic [7:0]           txs_index,
  input  logic                 txs_last,
  input  logic [11:0]          txs_len,

  // Staging bank
  output logic                 sram_ce,
  output logic                 sram_we,
  output logic [7:0]           sram_addr,
  output logic [255:0]         sram_wdata,

  // Header insertion
  input  logic                 read_request,
  input  logic [7:0]           read_address,
  output logic                 frame_ready,
  output logic                 frame_slot,
  output logic [11:0]          frame_length,
  input  logic                 frame_start,
  input  logic                 frame_done,
  output logic [5:0][127:0]    header_data,
  output logic [5:0][15:0]     header_keep,
  input  logic                 header_release
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILL,
    SLOT_READY,
    SLOT_SEND
  } slot_state_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         hdr;
    logic [7:0]   index;
    logic         last;
    logic [11:0]  len;
    logic         cancel;
  } beat_t;

  // ===========================================================================
  // Input queue
  // ===========================================================================

  // Two entries let txs_ready come from a register: a beat taken in the
  // cycle in which ready falls still finds a place.
  beat_t      queue [2];
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic       queue_push;
  logic       queue_pop;
  beat_t      head;
  beat_t      incoming;
  logic       close_cancel;
  logic       settled;

  assign incoming   = '{txs_data, txs_keep, txs_hdr, txs_index, txs_last, txs_len, close_cancel};
  assign queue_push = txs_valid & txs_ready;
  assign head       = queue[0];

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push & ~queue_pop) begin
      queue_count_next = queue_count + 2'd1;
    end else if (~queue_push & queue_pop) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      txs_ready   <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      txs_ready   <= settled & (queue_count_next < 2'd2);
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      queue[0] <= (queue_count == 2'd2) ? queue[1] : incoming;
      queue[1] <= incoming;
    end else if (queue_push) begin
      if (queue_count == 2'd0) begin
        queue[0] <= incoming;
      end else begin
        queue[1] <= incoming;
      end
    end
  end

  // ===========================================================================
  // Frames cut by a transmit reset
  // ===========================================================================

  // The frame on the bus is followed in the top's view, under the core reset
  // only. A frame open across a transmit reset is stale. Its beats after the
  // reset are stored as usual, and the close that ends it cancels the slot
  // instead of sending it. A payload beat that does not continue the run
  // begins a new frame, and so does a close that cannot belong to the stale
  // frame: a header beat past the run's first index, or a length that ends
  // before the run's last beat.
  logic       frame_open;
  logic       stale;
  logic       run_valid;
  logic       header_seen;
  logic [7:0] run_first;
  logic [7:0] run_last;
  logic [7:0] header_top;
  logic [7:0] header_top_next;
  logic       run_continues;
  logic       own_close;

  assign run_continues   = frame_open & run_valid & ~header_seen & (txs_index == run_last + 8'd1);
  assign header_top_next = (header_seen & (header_top > txs_index)) ? header_top : txs_index;
  assign own_close       = ~run_valid | ((header_top_next <= run_first) & (txs_len > {run_last, 4'd0}));
  assign close_cancel    = stale & txs_hdr & txs_last & own_close;

  always_ff @(posedge core_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_open  <= 1'b0;
      stale       <= 1'b0;
      run_valid   <= 1'b0;
      header_seen <= 1'b0;
      run_first   <= '0;
      run_last    <= '0;
      header_top  <= '0;
    end else if (!settled) begin
      stale <= frame_open;
    end else if (queue_push) begin
      frame_open <= ~(txs_hdr & txs_last);
      if (!txs_hdr) begin
        run_valid <= 1'b1;
        run_last  <= txs_index;
        if (!run_continues) begin
          stale       <= 1'b0;
          header_seen <= 1'b0;
          run_first   <= txs_index;
        end
      end else if (!txs_last) begin
        header_seen <= 1'b1;
        header_top  <= header_top_next;
      end else begin
        stale       <= 1'b0;
        run_valid   <= 1'b0;
        header_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // ===========================================================================
  // Slots
  // ===========================================================================

  slot_state_t [1:0] slot_state;
  logic [1:0][11:0]  slot_length;
  logic              write_slot;
  logic              read_slot;
  logic              slot_open;
  logic              header_busy;

  logic head_valid;
  logic head_payload;
  logic head_header;
  logic head_close;

  assign head_valid   = (queue_count != 2'd0) & settled;
  assign head_payload = head_valid & ~head.hdr;
  assign head_header  = head_valid & head.hdr;
  assign head_close   = head_header & head.last;
  assign slot_open    = (slot_state[write_slot] == SLOT_FREE) | (slot_state[write_slot] == SLOT_FILL);

  // ===========================================================================
  // Beat pairing and write buffer
  // ===========================================================================

  logic         pair_valid;
  logic         pair_odd;
  logic         pair_slot;
  logic [6:0]   pair_word;
  logic [255:0] pair_data;
  logic         pair_match;
  logic         pair_flush_request;
  logic         pair_flush;

  logic [1:0]        write_buffer_slot;
  logic [1:0][6:0]   write_buffer_word;
  logic [1:0][255:0] write_buffer_data;
  logic [1:0]        write_count;
  logic       write_space;
  logic       write_issue;

  assign write_space = write_count != 2'd2;
  assign pair_match  = pair_valid & (pair_word == head.index[7:1]) & ~pair_odd;

  assign pair_flush_request = pair_valid & (pair_odd
                                          | (head_payload & slot_open & ~pair_match)
                                          | (head_close & slot_open & ~header_busy));
  assign pair_flush         = pair_flush_request & write_space;

  logic take_payload;
  logic take_header;

  assign take_payload = head_payload & slot_open & (~pair_valid | pair_match | pair_flush);
  assign take_header  = head_header & slot_open & ~header_busy & (~head.last | ~pair_valid | pair_flush);
  assign queue_pop    = take_payload | take_header;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_odd   <= 1'b0;
      pair_slot  <= 1'b0;
      pair_word  <= '0;
    end else if (take_payload) begin
      pair_valid <= 1'b1;
      pair_odd   <= head.index[0];
      pair_slot  <= write_slot;
      pair_word  <= head.index[7:1];
    end else if (pair_flush) begin
      pair_valid <= 1'b0;
      pair_odd   <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_payload) begin
      if (head.index[0]) begin
        pair_data[255:128] <= head.data;
      end else begin
        pair_data[127:0] <= head.data;
      end
    end
  end

  // Write buffer
  assign write_issue = (write_count != 2'd0) & ~read_request;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + {1'b0, pair_flush} - {1'b0, write_issue};
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_issue) begin
      if (write_count == 2'd2) begin
        write_buffer_slot[0] <= write_buffer_slot[1];
        write_buffer_word[0] <= write_buffer_word[1];
        write_buffer_data[0] <= write_buffer_data[1];
      end else begin
        write_buffer_slot[0] <= pair_slot;
        write_buffer_word[0] <= pair_word;
        write_buffer_data[0] <= pair_data;
      end
      write_buffer_slot[1] <= pair_slot;
      write_buffer_word[1] <= pair_word;
      write_buffer_data[1] <= pair_data;
    end else if (pair_flush) begin
      if (write_count == 2'd0) begin
        write_buffer_slot[0] <= pair_slot;
        write_buffer_word[0] <= pair_word;
        write_buffer_data[0] <= pair_data;
      end else begin
        write_buffer_slot[1] <= pair_slot;
        write_buffer_word[1] <= pair_word;
        write_buffer_data[1] <= pair_data;
      end
    end
  end

  // Reads win over writes
  assign sram_ce    = read_request | (write_count != 2'd0);
  assign sram_we    = ~read_request & (write_count != 2'd0);
  assign sram_addr  = read_request ? read_address : {write_buffer_slot[0], write_buffer_word[0]};
  assign sram_wdata = write_buffer_data[0];

  // ===========================================================================
  // Slot states
  // ===========================================================================

  logic [1:0] slot_pending;

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending
    assign slot_pending[slot] = (pair_valid & (pair_slot == slot))
                              | ((write_count != 2'd0) & (write_buffer_slot[0] == 1'(slot)))
                              | ((write_count == 2'd2) & (write_buffer_slot[1] == 1'(slot)));
  end

  assign frame_slot   = read_slot;
  assign frame_length = slot_length[read_slot];
  assign frame_ready  = (slot_state[read_slot] == SLOT_READY) & ~slot_pending[read_slot];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state  <= {SLOT_FREE, SLOT_FREE};
      slot_length <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
    end else begin
      if ((take_payload | take_header) & (slot_state[write_slot] == SLOT_FREE)) begin
        slot_state[write_slot] <= SLOT_FILL;
      end

      if (take_header & head.last & head.cancel) begin
        slot_state[write_slot] <= SLOT_FREE;
      end else if (take_header & head.last) begin
        slot_state[write_slot]  <= SLOT_READY;
        slot_length[write_slot] <= head.len;
        write_slot              <= ~write_slot;
      end

      if (frame_start) begin
        slot_state[read_slot] <= SLOT_SEND;
      end

      if (frame_done) begin
        slot_state[read_slot] <= SLOT_FREE;
        read_slot             <= ~read_slot;
      end
    end
  end

  // ===========================================================================
  // Header registers
  // ===========================================================================

  // One set serves both slots. It fills for the frame being written and is
  // held from that frame's close until insertion has merged it, so header
  // beats of the next frame wait.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_busy <= 1'b0;
      header_keep <= '0;
    end else if (header_release | (take_header & head.last & head.cancel)) begin
      header_busy <= 1'b0;
      header_keep <= '0;
    end else if (take_header) begin
      header_busy <= head.last;
      for (int beat = 0; beat < 6; beat++) begin
        if (head.index == 8'(beat)) begin
          header_keep[beat] <= header_keep[beat] | head.keep;
        end
      end
    end
  end

  for (genvar beat = 0; beat < 6; beat++) begin : g_header_beat
    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_header_byte
      always_ff @(posedge core_clk) begin
        if (take_header & (head.index == 8'(beat)) & head.keep[byte_index]) begin
          header_data[beat][8*byte_index +: 8] <= head.data[8*byte_index +: 8];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_header) begin
      assert (head.index < 8'd6)
        else $error("tx_staging: header beat index %0d beyond frame byte 95", head.index);
    end
    if (frame_done) begin
      assert (slot_state[read_slot] == SLOT_SEND)
        else $error("tx_staging: frame done on a slot not being sent");
    end
  end

endmodule
