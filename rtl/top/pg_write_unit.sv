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
  logic       dropping;
  logic       broken;
  logic [4:0] first_page;
  logic [4:0] second_page;
  logic       two_pages;
  logic [6:0] word;
  logic       half;

  logic [2:0] queue_count;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] popped_slot;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      dropping     <= 1'b0;
      broken       <= 1'b0;
      first_page   <= 5'd0;
      second_page  <= 5'd0;
      two_pages    <= 1'b0;
      word         <= 7'd0;
      half         <= 1'b0;
      stat_no_page <= 1'b0;
    end else begin
      stat_no_page <= drop_start;

      if (drop_start) begin
        dropping <= !(rxs_last | rxs_err);
      end else if (beat & dropping & (rxs_last | rxs_err)) begin
        dropping <= 1'b0;
      end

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

  always_ff @(posedge clk) begin
    if (store_beat & !beat_half) begin
      slot_low[write_slot]  <= rxs_data;
      slot_bank[write_slot] <= beat_bank;
      slot_addr[write_slot] <= beat_addr;
    end
    if (store_beat & beat_half) begin
      slot_high[write_slot] <= rxs_data;
    end
  end

  assign queue_count_next = queue_count + {2'd0, commit} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      write_slot  <= 2'd0;
      read_slot   <= 2'd0;
      popped_slot <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
      if (commit) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot   <= read_slot + 2'd1;
        popped_slot <= read_slot;
      end
    end
  end

  assign head_valid  = queue_count != 3'd0;
  assign head_urgent = queue_count >= 3'd2;
  assign head_bank   = slot_bank[read_slot];
  assign head_addr   = slot_addr[read_slot];

  // The bank samples the popped slot one cycle after the pop. That slot can
  // be refilled only at the end of that cycle, so the word is still intact.
  assign write_data = {slot_high[popped_slot], slot_low[popped_slot]};

  always_ff @(posedge clk) begin
    assert (!(store_beat & !beat_half & (queue_count == 3'd4)))
      else $error("pg_write_unit: write queue overflow");
    assert (!(pop & (queue_count == 3'd0)))
      else $error("pg_write_unit: pop of an empty write queue");
    assert (!(start & in_frame))
      else $error("pg_write_unit: frame start inside a frame");
    assert (!(take_second & !prefetch_valid))
      else $error("pg_write_unit: no page for the second half of a frame");
  end

  // ===========================================================================
  // Descriptor queue
  // ===========================================================================

  // Each entry waits until the words queued before and with its frame's last
  // beat have left the write queue, so that every word is in a bank before
  // the header pipeline or the free list sees the frame.
  typedef struct packed {
    logic        good;
    logic [4:0]  first_page;
    logic [4:0]  second_page;
    logic        two_pages;
    logic [11:0] end_m1;
    logic [6:0]  pay_offset;
    logic [11:0] len;
    logic        tcp;
    logic        mergeable;
    logic [31:0] saddr;
    logic [31:0] daddr;
    logic [15:0] sport;
    logic [15:0] dport;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic        psh;
    logic [11:0] pay_len;
    logic [15:0] pay_sum;
  } desc_entry_t;

  desc_entry_t desc_slot [2];
  logic [2:0]  desc_wait [2];
  desc_entry_t desc_head;
  desc_entry_t desc_new;

  logic head_released;
  logic bad_pop;

  always_comb begin
    desc_new             = '0;
    desc_new.good        = frame_good;
    desc_new.first_page  = accept_start ? prefetch_page : first_page;
    desc_new.second_page = (take_second & prefetch_valid) ? prefetch_page : second_page;
    desc_new.two_pages   = !accept_start & (two_pages | (take_second & prefetch_valid));
    desc_new.end_m1      = rxs_net_len + 12'd5;
    desc_new.pay_offset  = rxs_pay_offset;
    desc_new.len         = rxs_len;
    desc_new.tcp         = rxs_tcp;
    desc_new.mergeable   = rxs_mergeable;
    desc_new.saddr       = rxs_saddr;
    desc_new.daddr       = rxs_daddr;
    desc_new.sport       = rxs_sport;
    desc_new.dport       = rxs_dport;
    desc_new.seq         = rxs_seq;
    desc_new.ack         = rxs_ack;
    desc_new.window      = rxs_window;
    desc_new.psh         = rxs_psh;
    desc_new.pay_len     = rxs_pay_len;
    desc_new.pay_sum     = rxs_pay_sum;
  end

  assign desc_head     = desc_slot[desc_read_slot];
  assign head_released = (desc_count != 2'd0) & (desc_wait[desc_read_slot] == 3'd0);
  assign desc_valid    = head_released & desc_head.good;
  assign bad_pop       = head_released & !desc_head.good;
  assign desc_pop      = (desc_valid & desc_ready) | bad_pop;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (frame_end & (desc_write_slot == i[0])) begin
        desc_slot[i] <= desc_new;
        desc_wait[i] <= queue_count_next;
      end else if (pop & (desc_wait[i] != 3'd0)) begin
        desc_wait[i] <= desc_wait[i] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count      <= 2'd0;
      desc_write_slot <= 1'b0;
      desc_read_slot  <= 1'b0;
    end else begin
      desc_count <= desc_count + {1'b0, frame_end} - {1'b0, desc_pop};
      if (frame_end) begin
        desc_write_slot <= !desc_write_slot;
      end
      if (desc_pop) begin
        desc_read_slot <= !desc_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(frame_end & (desc_count == 2'd2) & !desc_pop))
      else $error("pg_write_unit: descriptor queue overflow");
  end

  assign free_valid_first  = bad_pop;
  assign free_valid_second = bad_pop & desc_head.two_pages;
  assign free_page_first   = desc_head.first_page;
  assign free_page_second  = desc_head.second_page;

  assign desc_page          = desc_head.first_page;
  assign desc_len           = desc_head.len;
  assign desc_tcp           = desc_head.tcp;
  assign desc_mergeable     = desc_head.mergeable;
  assign desc_saddr         = desc_head.saddr;
  assign desc_daddr         = desc_head.daddr;
  assign desc_sport         = desc_head.sport;
  assign desc_dport         = desc_head.dport;
  assign desc_seq           = desc_head.seq;
  assign desc_ack           = desc_head.ack;
  assign desc_window        = desc_head.window;
  assign desc_psh           = desc_head.psh;
  assign desc_pay_len       = desc_head.pay_len;
  assign desc_pay_sum       = desc_head.pay_sum;
  assign record_end_m1      = desc_head.end_m1;
  assign record_pay_offset  = desc_head.pay_offset;
  assign record_second_page = desc_head.second_page;
  assign record_two_pages   = desc_head.two_pages;

endmodule
