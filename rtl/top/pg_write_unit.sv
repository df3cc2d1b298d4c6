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
  output logic         single_page,
  output logic         frame_open,
  output logic         stat_no_page,

  output logic         head_valid,
  output logic         head_urgent,
  output logic [2:0]   head_bank,
  output logic [7:0]   head_addr,
  input  logic         pop,
  output logic [255:0] write_data,

  output logic         free_valid_first,
  output logic         free_valid_second,
  output logic [4:0]   free_page_first,
  output logic [4:0]   free_page_second,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [4:0]   desc_page,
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
  output logic [11:0]  record_end_m1,
  output logic [6:0]   record_pay_offset,
  output logic [4:0]   record_second_page,
  output logic         record_two_pages
);

  // ===========================================================================
  // Frame state
  // ===========================================================================

  logic       in_frame;
  logic       broken;
  logic [4:0] first_page;
  logic [4:0] second_page;
  logic       two_pages;
  logic [6:0] word;
  logic       half;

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
  logic take_second;
  logic lost_second;
  logic store_beat;
  logic commit;
  logic frame_end;
  logic frame_good;
  logic frame_kept;
  logic drop_end;
  logic desc_pop;

  logic [6:0] beat_word;
  logic       beat_half;
  logic [4:0] beat_page;
  logic [2:0] beat_bank;
  logic [7:0] beat_addr;
  logic [2:0] queue_count_next;

  assign beat         = rxs_valid;
  assign start        = beat & rxs_first;
  assign accept_start = start & prefetch_valid & start_allowed & (desc_count != 2'd2);
  assign drop_start   = start & !accept_start;
  assign writing      = accept_start | (beat & in_frame & !rxs_first);

  assign beat_word = accept_start ? 7'd0 : word;
  assign beat_half = accept_start ? 1'b0 : half;

  // Second page at the first beat of word 64
  assign take_second = writing & !accept_start & !two_pages & (word == 7'd64) & !half;
  assign lost_second = take_second & !prefetch_valid;

  always_comb begin
    if (accept_start) begin
      beat_page = prefetch_page;
    end else if (take_second) begin
      beat_page = prefetch_page;
    end else if (word[6]) begin
      beat_page = second_page;
    end else begin
      beat_page = first_page;
    end
  end

  assign beat_bank = beat_page[2:0] + beat_word[2:0];
  assign beat_addr = {beat_page, beat_word[5:3]};

  assign store_beat = writing & !broken & !lost_second;
  assign commit     = store_beat & (beat_half | rxs_last);
  assign frame_end  = writing & (rxs_last | rxs_err);
  assign frame_good = !rxs_err & rxs_csum_ok & !broken & !lost_second;

  assign take_page    = accept_start | (take_second & prefetch_valid);
  assign single_page  = in_frame & !two_pages;
  assign frame_open   = in_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      broken       <= 1'b0;
      first_page   <= 5'd0;
      second_page  <= 5'd0;
      two_pages    <= 1'b0;
      word         <= 7'd0;
      half         <= 1'b0;
      stat_no_page <= 1'b0;
    end else begin
      stat_no_page <= drop_start | drop_end;

      if (accept_start) begin
        first_page <= prefetch_page;
        two_pages  <= 1'b0;
        broken     <= 1'b0;
      end

      if (take_second & prefetch_valid) begin
        second_page <= prefetch_page;
        two_pages   <= 1'b1;
      end

      if (lost_second) begin
        broken <= 1'b1;
      end

      if (writing) begin
        in_frame <= !(rxs_last | rxs_err);
        half     <= !beat_half;
        if (beat_half & (word != 7'd127)) begin
          word <= beat_word + 7'd1;
        end else begin
          word <= beat_word;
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
    assert (!(take_second & !prefetch_valid))
      else $error("pg_write_unit: no page for the second half of a frame");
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
    logic [4:0]  first_page;
    logic [4:0]  second_page;
    logic        two_pages;
    logic [11:0] end_m1;
    logic [6:0]  pay_offset;
  } page_entry_t;

  page_entry_t page_entry [2];
  logic [2:0]  entry_wait [2];
  page_entry_t entry_new;
  page_entry_t entry_next [2];
  logic [2:0]  wait_next  [2];
  logic [1:0]  entry_written;
  page_entry_t entry_head;
  logic        bad_pop;
  logic        desc_read_next;
  logic        fields_busy;
  logic        fields_free;

  // A good frame is released once its last word heads the write queue, a
  // bad one once that word has left it
  function automatic logic entry_released(input logic good, input logic [2:0] words_ahead);
    entry_released = (words_ahead[2:1] == 2'd0) & (good | !words_ahead[0]);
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
    entry_new.first_page  = accept_start ? prefetch_page : first_page;
    entry_new.second_page = (take_second & prefetch_valid) ? prefetch_page : second_page;
    entry_new.two_pages   = !accept_start & (two_pages | (take_second & prefetch_valid));
    entry_new.end_m1      = rxs_net_len + 12'd5;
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

  assign stay_released = (stay_count != 2'd0) & entry_released(stay_good, wait_next[stay_slot]);
  assign next_released = (next_count != 2'd0) & entry_released(next_good, wait_next[next_slot]);

  // The head entry has no reset. It follows the read slot from the first
  // edge in reset on, and its fields are qualified by valids reset to zero.
  always_ff @(posedge clk) begin
    entry_head <= entry_next[desc_read_next];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid        <= 1'b0;
      bad_pop           <= 1'b0;
      free_valid_second <= 1'b0;
    end else if (desc_pop) begin
      desc_valid        <= next_released & next_good;
      bad_pop           <= next_released & !next_good;
      free_valid_second <= next_released & !next_good & entry_next[next_slot].two_pages;
    end else begin
      desc_valid        <= stay_released & stay_good;
      bad_pop           <= stay_released & !stay_good;
      free_valid_second <= stay_released & !stay_good & entry_next[stay_slot].two_pages;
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

  assign head_released = (desc_count != 2'd0) & entry_released(page_entry[desc_read_slot].good,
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
    assert (free_valid_second == (bad_pop & entry_head.two_pages))
      else $error("pg_write_unit: second page freed without a two-page head");
  end

  // Outputs of the head entry
  assign free_valid_first   = bad_pop;
  assign free_page_first    = entry_head.first_page;
  assign free_page_second   = entry_head.second_page;

  assign desc_page          = entry_head.first_page;
  assign record_end_m1      = entry_head.end_m1;
  assign record_pay_offset  = entry_head.pay_offset;
  assign record_second_page = entry_head.second_page;
  assign record_two_pages   = entry_head.two_pages;

endmodule
