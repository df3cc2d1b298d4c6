// ---------------------------------------------------------------------------
// pg_write_unit.sv
// Receive port write queue and descriptor queue
// ---------------------------------------------------------------------------

module pg_write_unit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rxs_valid,
  input  logic [127:0] rxs_data,
  input  logic         rxs_first,
  input  logic         rxs_last,
  input  logic         rxs_err,
  input  logic         rxs_csum_ok,
  input  logic         rxs_tcp,
  input  logic         rxs_mergeable,
  input  logic [31:0]  rxs_saddr,
  input  logic [31:0]  rxs_daddr,
  input  logic [15:0]  rxs_sport,
  input  logic [15:0]  rxs_dport,
  input  logic [31:0]  rxs_seq,
  input  logic [31:0]  rxs_ack,
  input  logic [15:0]  rxs_window,
  input  logic         rxs_psh,
  input  logic [6:0]   rxs_pay_offset,
  input  logic [11:0]  rxs_pay_len,
  input  logic [15:0]  rxs_pay_sum,
  input  logic [11:0]  rxs_net_len,
  input  logic [11:0]  rxs_len,

  input  logic         prefetch_valid,
  input  logic [4:0]   prefetch_page,
  input  logic         start_allowed,
  output logic         take_page,
  output logic [1:0]   page_need,
  output logic         port_holding,
  output logic         port_in_frame,
  output logic [4:0]   port_page,
  output logic [1:0]   frames_pending,
  output logic         release_valid,
  output logic [4:0]   release_page,
  output logic         hold_valid,
  output logic [4:0]   hold_page,
  output logic         link_valid,
  output logic [4:0]   link_page,
  output logic         stat_no_page,

  output logic         head_valid,
  output logic         head_urgent,
  output logic [2:0]   head_bank,
  output logic [7:0]   head_addr,
  input  logic         pop,
  output logic [255:0] write_data,

  output logic [2:0]   drop_valid,
  output logic [14:0]  drop_page,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [11:0]  desc_len,
  output logic         desc_tcp,
  output logic         desc_mergeable,
  output logic [31:0]  desc_saddr,
  output logic [31:0]  desc_daddr,
  output logic [15:0]  desc_sport,
  output logic [15:0]  desc_dport,
  output logic [31:0]  desc_seq,
  output logic [31:0]  desc_ack,
  output logic [15:0]  desc_window,
  output logic         desc_psh,
  output logic [11:0]  desc_pay_len,
  output logic [15:0]  desc_pay_sum,
  output logic [4:0]   record_start_page,
  output logic [4:0]   record_start_pair,
  output logic [11:0]  record_end_m1,
  output logic [6:0]   record_pay_offset
);

  // ===========================================================================
  // Frame state
  // ===========================================================================

  // The port writes its frames one after another into its own page. A frame
  // starts on the next pair boundary, or on the prefetched page when the
  // page is full, and takes the prefetched page again whenever its next word
  // falls past the end of the page. word is the next free word of the page,
  // 64 when the page is full or none is held.
  logic       in_frame;
  logic       broken;
  logic       has_page;
  logic [4:0] page;
  logic [6:0] word;
  logic       half;
  logic [1:0] taken;
  logic [4:0] frame_page  [3];
  logic [1:0] frame_pages;
  logic [4:0] start_page;
  logic [4:0] start_pair;

  logic [2:0] queue_count;
  logic [1:0] write_slot;
  logic [1:0] read_slot;

  logic [1:0] desc_count;
  logic       desc_write_slot;
  logic       desc_read_slot;

  logic beat;
  logic start;
  logic accept_start;
  logic drop_start;
  logic writing;
  logic start_take;
  logic crossing;
  logic lost_crossing;
  logic lost;
  logic store_beat;
  logic commit;
  logic frame_end;
  logic frame_good;
  logic frame_kept;
  logic drop_end;
  logic desc_pop;

  logic [6:0] aligned;
  logic [5:0] beat_word;
  logic       beat_half;
  logic [4:0] beat_page;
  logic [2:0] beat_bank;
  logic [7:0] beat_addr;
  logic [2:0] queue_count_next;

  assign beat       = rxs_valid;
  assign start      = beat & rxs_first;
  assign aligned    = word + {6'd0, word[0]};
  assign start_take = !has_page | aligned[6];

  assign accept_start = start & (prefetch_valid | !start_take) & start_allowed & (desc_count != 2'd2);
  assign drop_start   = start & !accept_start;
  assign writing      = accept_start | (beat & in_frame & !rxs_first);

  // A crossing is due at the first half of a word past the end of the page
  assign crossing      = writing & !accept_start & word[6] & !half & !broken;
  assign lost_crossing = crossing & !prefetch_valid;

  always_comb begin
    if (accept_start) begin
      beat_page = start_take ? prefetch_page : page;
      beat_word = start_take ? 6'd0 : aligned[5:0];
      beat_half = 1'b0;
    end else begin
      beat_page = crossing ? prefetch_page : page;
      beat_word = crossing ? 6'd0 : word[5:0];
      beat_half = half;
    end
  end

  assign beat_bank = beat_page[2:0] + beat_word[2:0];
  assign beat_addr = {beat_page, beat_word[5:3]};

  // A frame that lost a crossing stores no more beats and is discarded at
  // its end. The flag of the frame before never reaches a start beat.
  assign lost       = (broken & !accept_start) | lost_crossing;
  assign store_beat = writing & !lost;
  assign commit     = store_beat & (beat_half | rxs_last);
  assign frame_end  = writing & (rxs_last | rxs_err);
  assign frame_good = !rxs_err & rxs_csum_ok & !lost;

  // Hold counts of the pool
  assign take_page     = (accept_start & start_take) | (crossing & prefetch_valid);
  assign release_valid = take_page & has_page;
  assign release_page  = page;
  assign hold_valid    = accept_start & !start_take;
  assign hold_page     = page;
  assign link_valid    = crossing & prefetch_valid;
  assign link_page     = page;

  assign port_holding  = has_page;
  assign port_in_frame = in_frame;
  assign port_page    = page;

  // Pages the port may still take for the frame in progress or the next one
  assign page_need      = in_frame ? 2'd2 - taken : 2'd2;
  assign frames_pending = {1'b0, in_frame} + desc_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      broken       <= 1'b0;
      has_page     <= 1'b0;
      page         <= 5'd0;
      word         <= 7'd64;
      half         <= 1'b0;
      taken        <= 2'd0;
      frame_pages  <= 2'd0;
      start_page   <= 5'd0;
      start_pair   <= 5'd0;
      stat_no_page <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        frame_page[i] <= 5'd0;
      end
    end else begin
      stat_no_page <= drop_start | drop_end | (frame_end & lost);

      if (take_page) begin
        has_page <= 1'b1;
        page     <= prefetch_page;
      end

      if (accept_start) begin
        taken         <= {1'b0, start_take};
        frame_pages   <= 2'd1;
        frame_page[0] <= beat_page;
        start_page    <= beat_page;
        start_pair    <= beat_word[5:1];
        broken        <= 1'b0;
      end else if (crossing & prefetch_valid) begin
        taken                   <= taken + 2'd1;
        frame_pages             <= frame_pages + 2'd1;
        frame_page[frame_pages] <= prefetch_page;
      end

      if (lost_crossing) begin
        broken <= 1'b1;
      end

      if (writing) begin
        in_frame <= !(rxs_last | rxs_err);
        half     <= !beat_half & !rxs_last;
        if (store_beat & (beat_half | rxs_last)) begin
          word <= {1'b0, beat_word} + 7'd1;
        end else if (store_beat) begin
          word <= {1'b0, beat_word};
        end
      end
    end
  end

  // ===========================================================================
  // Write queue
  // ===========================================================================

  // Four slots, the word being paired included. A beat is paired in place in
  // the slot at write_slot, and the slot counts once both halves are written.
  logic [127:0] slot_low  [4];
  logic [127:0] slot_high [4];
  logic [2:0]   slot_bank [4];
  logic [7:0]   slot_addr [4];
  logic [3:0]   slot_last;
  logic [3:0]   popped;

  always_ff @(posedge clk) begin
    if (store_beat & !beat_half) begin
      slot_low[write_slot]  <= rxs_data;
      slot_bank[write_slot] <= beat_bank;
      slot_addr[write_slot] <= beat_addr;
    end
    if (store_beat & beat_half) begin
      slot_high[write_slot] <= rxs_data;
    end
    if (store_beat) begin
      slot_last[write_slot] <= rxs_last;
    end
  end

  assign queue_count_next = queue_count + {2'd0, commit} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      write_slot  <= 2'd0;
      read_slot   <= 2'd0;
      popped      <= 4'd0;
    end else begin
      queue_count <= queue_count_next;
      if (commit) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      for (int s = 0; s < 4; s++) begin
        popped[s] <= pop & (read_slot == s[1:0]);
      end
    end
  end

  // The last word of a frame wins its bank like a queue of two words, so
  // that it is written within four cycles once it heads the queue. The
  // frame's descriptor is released from that point on.
  logic head_last;

  assign head_valid  = queue_count != 3'd0;
  assign head_urgent = (queue_count >= 3'd2) | head_last;

  // Bank, address and last flag of the head slot are kept in registers, so
  // that the arbiter starts from a register. Both candidates are formed from
  // the slots and the word written now, and the pop only selects between
  // them.
  logic [1:0] read_next;
  logic [2:0] stay_bank;
  logic [7:0] stay_addr;
  logic       stay_last;
  logic [2:0] next_bank;
  logic [7:0] next_addr;
  logic       next_last;

  assign read_next = read_slot + 2'd1;

  always_comb begin
    if (store_beat & !beat_half & (write_slot == read_slot)) begin
      stay_bank = beat_bank;
      stay_addr = beat_addr;
    end else begin
      stay_bank = slot_bank[read_slot];
      stay_addr = slot_addr[read_slot];
    end
    if (store_beat & !beat_half & (write_slot == read_next)) begin
      next_bank = beat_bank;
      next_addr = beat_addr;
    end else begin
      next_bank = slot_bank[read_next];
      next_addr = slot_addr[read_next];
    end
  end

  always_comb begin
    if (store_beat & (write_slot == read_slot)) begin
      stay_last = rxs_last;
    end else begin
      stay_last = slot_last[read_slot];
    end
    if (store_beat & (write_slot == read_next)) begin
      next_last = rxs_last;
    end else begin
      next_last = slot_last[read_next];
    end
  end

  always_ff @(posedge clk) begin
    head_bank <= pop ? next_bank : stay_bank;
    head_addr <= pop ? next_addr : stay_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_last <= 1'b0;
    end else begin
      head_last <= (queue_count_next != 3'd0) & (pop ? next_last : stay_last);
    end
  end

  // The bank samples the popped slot one cycle after the pop. That slot can
  // be refilled only at the end of that cycle, so the word is still intact.
  // The select is one-hot and is zero when nothing was popped.
  always_comb begin
    write_data = '0;
    for (int s = 0; s < 4; s++) begin
      write_data = write_data | ({256{popped[s]}} & {slot_high[s], slot_low[s]});
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert (!(store_beat & !beat_half & (queue_count == 3'd4)))
      else $error("pg_write_unit: write queue overflow");
    assert (!(pop & (queue_count == 3'd0)))
      else $error("pg_write_unit: pop of an empty write queue");
    assert (!head_valid | ((head_bank == slot_bank[read_slot]) & (head_addr == slot_addr[read_slot]) &
                           (head_last == slot_last[read_slot])))
      else $error("pg_write_unit: head registers differ from the head slot");
    assert (head_valid | !head_last)
      else $error("pg_write_unit: last flag on an empty write queue");
    assert (!(start & in_frame))
      else $error("pg_write_unit: frame start inside a frame");
    assert (!lost_crossing)
      else $error("pg_write_unit: no page for a frame crossing its page");
    assert (!(crossing & prefetch_valid & (taken == 2'd2)))
      else $error("pg_write_unit: frame takes a third new page");
  end

  // ===========================================================================
  // Descriptor queue
  // ===========================================================================

  // Page entries wait until the words queued before their frame's last word
  // have left the write queue. The last word then heads the queue and wins
  // its bank, so it is written within four cycles, while the reader reaches
  // the frame at the earliest ten cycles after the header pipeline takes its
  // descriptor. A bad frame only returns its pages, and waits for its last
  // word too, because a page back in the pool can be written by another port
  // at once.
  typedef struct packed {
    logic        good;
    logic [4:0]  start_page;
    logic [4:0]  start_pair;
    logic [14:0] pages;
    logic [1:0]  page_count;
    logic [1:0]  keep_pages;
    logic [11:0] end_m1;
    logic [6:0]  pay_offset;
  } page_entry_t;

  page_entry_t page_entry [2];
  logic [2:0]  entry_wait [2];
  page_entry_t entry_new;
  logic [14:0] pages_now;
  page_entry_t entry_next [2];
  logic [2:0]  wait_next  [2];
  logic [1:0]  entry_written;
  page_entry_t entry_head;
  logic        bad_pop;
  logic        desc_read_next;
  logic        fields_busy;
  logic        fields_free;

  // A good frame is released once its last word heads the write queue, a
  // bad one once that word has left it. So is a good frame whose padding
  // runs into pages past its last byte read, because those pages are
  // dropped as the descriptor is taken.
  function automatic logic entry_released(input logic early, input logic [2:0] words_ahead);
    entry_released = (words_ahead[2:1] == 2'd0) & (early | !words_ahead[0]);
  endfunction

  // Pages of the frame up to the one holding its last byte read
  function automatic logic [1:0] keep_pages(input logic [4:0] pair, input logic [11:0] end_m1,
                                            input logic [1:0] count);
    logic [7:0] last_word;
    last_word  = {2'd0, pair, 1'b0} + {1'b0, end_m1[11:5]};
    keep_pages = (last_word[7:6] + 2'd1 < count) ? last_word[7:6] + 2'd1 : count;
  endfunction

  function automatic logic whole(input page_entry_t entry);
    whole = entry.keep_pages == entry.page_count;
  endfunction

  // The header pipeline's fields are held for one frame only. A good frame
  // that ends while they still wait for the header pipeline is dropped and
  // counted with the frames that found no page.
  assign fields_free = !fields_busy | (desc_valid & desc_ready);
  assign frame_kept  = frame_good & fields_free;
  assign drop_end    = frame_end & frame_good & !fields_free;

  always_comb begin
    entry_new             = '0;
    entry_new.good        = frame_kept;
    entry_new.start_page  = accept_start ? beat_page : start_page;
    entry_new.start_pair  = accept_start ? beat_word[5:1] : start_pair;
    pages_now = {frame_page[2], frame_page[1], frame_page[0]};
    if (accept_start) begin
      entry_new.pages      = {10'd0, beat_page};
      entry_new.page_count = 2'd1;
    end else if (crossing & prefetch_valid) begin
      pages_now[5*frame_pages +: 5] = prefetch_page;
      entry_new.pages      = pages_now;
      entry_new.page_count = frame_pages + 2'd1;
    end else begin
      entry_new.pages      = pages_now;
      entry_new.page_count = frame_pages;
    end
    entry_new.end_m1      = rxs_net_len + 12'd5;
    entry_new.keep_pages  = keep_pages(entry_new.start_pair, entry_new.end_m1, entry_new.page_count);
    entry_new.pay_offset  = rxs_pay_offset;
  end

  assign desc_pop       = (desc_valid & desc_ready) | bad_pop;
  assign desc_read_next = desc_read_slot ^ desc_pop;

  // Entries of the next cycle
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_written[i] = frame_end & (desc_write_slot == i[0]);
      entry_next[i]    = entry_written[i] ? entry_new : page_entry[i];
      if (entry_written[i]) begin
        wait_next[i] = queue_count_next;
      end else if (pop & (entry_wait[i] != 3'd0)) begin
        wait_next[i] = entry_wait[i] - 3'd1;
      end else begin
        wait_next[i] = entry_wait[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      page_entry[i] <= entry_next[i];
      entry_wait[i] <= wait_next[i];
    end
  end

  // desc_valid, bad_pop and the head entry are registers, so that the header
  // pipeline's arbiter starts from a flop. The release is formed for the head
  // that stays and for the one behind it, and desc_pop only selects between
  // the two. With the pop known, a frame ending now is kept without a look at
  // desc_ready, because a pop of a good head is the only way it frees the
  // fields.
  logic       stay_slot;
  logic       stay_good;
  logic       stay_released;
  logic [1:0] stay_count;
  logic       next_slot;
  logic       next_good;
  logic       next_released;
  logic [1:0] next_count;

  assign stay_slot  = desc_read_slot;
  assign next_slot  = !desc_read_slot;
  assign stay_count = desc_count + {1'b0, frame_end};
  assign next_count = stay_count - 2'd1;

  assign stay_good = entry_written[stay_slot] ? (frame_good & !fields_busy) : page_entry[stay_slot].good;
  assign next_good = entry_written[next_slot] ? (frame_good & (!fields_busy | desc_valid)) :
                                                page_entry[next_slot].good;

  assign stay_released = (stay_count != 2'd0) &
                         entry_released(stay_good & whole(entry_next[stay_slot]), wait_next[stay_slot]);
  assign next_released = (next_count != 2'd0) &
                         entry_released(next_good & whole(entry_next[next_slot]), wait_next[next_slot]);

  // The head entry has no reset. It follows the read slot from the first
  // edge in reset on, and its fields are qualified by valids reset to zero.
  always_ff @(posedge clk) begin
    entry_head <= entry_next[desc_read_next];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid        <= 1'b0;
      bad_pop           <= 1'b0;
    end else if (desc_pop) begin
      desc_valid        <= next_released & next_good;
      bad_pop           <= next_released & !next_good;
    end else begin
      desc_valid        <= stay_released & stay_good;
      bad_pop           <= stay_released & !stay_good;
    end
  end

  // Descriptor fields
  always_ff @(posedge clk) begin
    if (frame_end & frame_kept) begin
      desc_len       <= rxs_len;
      desc_tcp       <= rxs_tcp;
      desc_mergeable <= rxs_mergeable;
      desc_saddr     <= rxs_saddr;
      desc_daddr     <= rxs_daddr;
      desc_sport     <= rxs_sport;
      desc_dport     <= rxs_dport;
      desc_seq       <= rxs_seq;
      desc_ack       <= rxs_ack;
      desc_window    <= rxs_window;
      desc_psh       <= rxs_psh;
      desc_pay_len   <= rxs_pay_len;
      desc_pay_sum   <= rxs_pay_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count      <= 2'd0;
      desc_write_slot <= 1'b0;
      desc_read_slot  <= 1'b0;
      fields_busy     <= 1'b0;
    end else begin
      desc_count <= desc_count + {1'b0, frame_end} - {1'b0, desc_pop};
      if (frame_end) begin
        desc_write_slot <= !desc_write_slot;
      end
      desc_read_slot <= desc_read_next;
      if (frame_end & frame_kept) begin
        fields_busy <= 1'b1;
      end else if (desc_valid & desc_ready) begin
        fields_busy <= 1'b0;
      end
    end
  end

  // The registered release must match a decode of the head entry and its wait
  logic head_released;

  assign head_released = (desc_count != 2'd0) & entry_released(page_entry[desc_read_slot].good &
                                                               whole(page_entry[desc_read_slot]),
                                                               entry_wait[desc_read_slot]);

  always_ff @(posedge clk) if (rst_n) begin
    assert (!(frame_end & (desc_count == 2'd2) & !desc_pop))
      else $error("pg_write_unit: descriptor queue overflow");
    assert (!(desc_valid & !fields_busy))
      else $error("pg_write_unit: descriptor without its fields");
    assert (entry_head == page_entry[desc_read_slot])
      else $error("pg_write_unit: head entry register differs from the head slot");
    assert ((desc_valid == (head_released & page_entry[desc_read_slot].good)) &
            (bad_pop == (head_released & !page_entry[desc_read_slot].good)))
      else $error("pg_write_unit: registered release differs from the decode of the head entry");
    assert (!(bad_pop & (entry_head.page_count == 2'd0)))
      else $error("pg_write_unit: discarded frame without a page");
  end

  // Outputs of the head entry. A discarded frame drops its hold on every
  // page it touched.
  logic       good_pop;
  logic [1:0] drop_from;

  assign good_pop  = desc_valid & desc_ready;
  assign drop_from = bad_pop ? 2'd0 : entry_head.keep_pages;

  // The drops leave from registers, a cycle after the pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 3'd0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        drop_valid[i] <= (bad_pop | good_pop) & (2'(i) >= drop_from) & (2'(i) < entry_head.page_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    drop_page <= entry_head.pages;
  end

  assign record_start_page  = entry_head.start_page;
  assign record_start_pair  = entry_head.start_pair;
  assign record_end_m1      = entry_head.end_m1;
  assign record_pay_offset  = entry_head.pay_offset;

endmodule
