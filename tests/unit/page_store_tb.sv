// ---------------------------------------------------------------------------
// page_store_tb.sv
// Unit testbench of the receive page store
// ---------------------------------------------------------------------------

module page_store_tb;

  // ===========================================================================
  // Clock, reset and run control
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  string  test_name;
  int     seed;
  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [3:0]   rxs_valid;
  logic [511:0] rxs_data;
  logic [3:0]   rxs_first;
  logic [3:0]   rxs_last;
  logic [3:0]   rxs_err;
  logic [3:0]   rxs_csum_ok;
  logic [3:0]   rxs_tcp;
  logic [3:0]   rxs_mergeable;
  logic [127:0] rxs_saddr;
  logic [127:0] rxs_daddr;
  logic [63:0]  rxs_sport;
  logic [63:0]  rxs_dport;
  logic [127:0] rxs_seq;
  logic [127:0] rxs_ack;
  logic [63:0]  rxs_window;
  logic [31:0]  rxs_tcp_flags;
  logic [27:0]  rxs_pay_offset;
  logic [47:0]  rxs_pay_len;
  logic [63:0]  rxs_pay_sum;
  logic [47:0]  rxs_net_len;
  logic [47:0]  rxs_len;

  logic [3:0]   desc_valid;
  logic [3:0]   desc_ready;
  logic [7:0]   desc_record;
  logic [47:0]  desc_len;
  logic [3:0]   desc_tcp;
  logic [3:0]   desc_mergeable;
  logic [127:0] desc_saddr;
  logic [127:0] desc_daddr;
  logic [63:0]  desc_sport;
  logic [63:0]  desc_dport;
  logic [127:0] desc_seq;
  logic [127:0] desc_ack;
  logic [63:0]  desc_window;
  logic [3:0]   desc_psh;
  logic [47:0]  desc_pay_len;
  logic [63:0]  desc_pay_sum;

  logic         link_valid;
  logic [7:0]   link_prev;
  logic [7:0]   link_next;
  logic [1:0]   queue_push;
  logic [7:0]   queue_first_head;
  logic [7:0]   queue_first_tail;
  logic         queue_first_merged;
  logic [7:0]   queue_second_head;
  logic [14:0]  queue_pay_len;
  logic [15:0]  queue_pay_sum;
  logic [31:0]  queue_ack;
  logic [15:0]  queue_window;
  logic         queue_psh;
  logic         patch_room;

  logic [5:0]   pages_free;
  logic [8:0]   records_free;
  logic [8:0]   records_returning;
  logic [8:0]   flush_records;

  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tdest;
  logic [3:0]   stat_no_page;
  logic         stat_m_datagram;
  logic [7:0]   stat_m_frames;

  page_store dut (.*, .core_clk(clk), .core_rst_n(rst_n));

  // ===========================================================================
  // Internal probes
  // ===========================================================================

  // Write queue pops with the bank and address of each head, the bank
  // macros' pins, and the pool's prefetch registers
  logic [3:0]  probe_pop;
  logic [11:0] probe_head_bank;
  logic [31:0] probe_head_addr;
  logic [2:0]  probe_queue_count [4];
  logic [3:0]  probe_head_last;
  logic [7:0]  probe_bank_ce;
  logic [7:0]  probe_bank_we;
  logic [63:0] probe_bank_addr;
  logic [3:0]  probe_prefetch_valid;
  logic [31:0] probe_bitmap;
  logic [5:0]  probe_free_number;
  logic [1:0]  probe_desc_count [4];
  logic        probe_read_request;
  logic [7:0]  probe_read_banks;
  logic        probe_read_grant;
  logic [1:0]  probe_rotate;

  assign probe_pop            = dut.write_pop;
  assign probe_head_bank      = dut.head_bank;
  assign probe_head_addr      = dut.head_addr;
  assign probe_queue_count[0] = dut.g_port[0].u_write.queue_count;
  assign probe_queue_count[1] = dut.g_port[1].u_write.queue_count;
  assign probe_queue_count[2] = dut.g_port[2].u_write.queue_count;
  assign probe_queue_count[3] = dut.g_port[3].u_write.queue_count;
  assign probe_head_last      = {dut.g_port[3].u_write.head_last, dut.g_port[2].u_write.head_last,
                                 dut.g_port[1].u_write.head_last, dut.g_port[0].u_write.head_last};
  assign probe_prefetch_valid = dut.prefetch_valid;
  assign probe_bitmap         = dut.u_pool.bitmap;
  assign probe_free_number    = dut.u_pool.free_number;
  assign probe_desc_count[0]  = dut.g_port[0].u_write.desc_count;
  assign probe_desc_count[1]  = dut.g_port[1].u_write.desc_count;
  assign probe_desc_count[2]  = dut.g_port[2].u_write.desc_count;
  assign probe_desc_count[3]  = dut.g_port[3].u_write.desc_count;
  assign probe_read_request   = dut.read_request;
  assign probe_read_banks     = dut.read_banks;
  assign probe_read_grant     = dut.read_grant;
  assign probe_rotate         = dut.u_arbiter.rotate;

  assign probe_bank_ce   = {dut.u_bank7.ce, dut.u_bank6.ce, dut.u_bank5.ce, dut.u_bank4.ce,
                            dut.u_bank3.ce, dut.u_bank2.ce, dut.u_bank1.ce, dut.u_bank0.ce};
  assign probe_bank_we   = {dut.u_bank7.we, dut.u_bank6.we, dut.u_bank5.we, dut.u_bank4.we,
                            dut.u_bank3.we, dut.u_bank2.we, dut.u_bank1.we, dut.u_bank0.we};
  assign probe_bank_addr = {dut.u_bank7.addr, dut.u_bank6.addr, dut.u_bank5.addr, dut.u_bank4.addr,
                            dut.u_bank3.addr, dut.u_bank2.addr, dut.u_bank1.addr, dut.u_bank0.addr};

  function automatic logic [255:0] bank_word(int bank, int addr);
    case (bank)
      0: return dut.u_bank0.u_macro.mem[addr];
      1: return dut.u_bank1.u_macro.mem[addr];
      2: return dut.u_bank2.u_macro.mem[addr];
      3: return dut.u_bank3.u_macro.mem[addr];
      4: return dut.u_bank4.u_macro.mem[addr];
      5: return dut.u_bank5.u_macro.mem[addr];
      6: return dut.u_bank6.u_macro.mem[addr];
      default: return dut.u_bank7.u_macro.mem[addr];
    endcase
  endfunction

  // ===========================================================================
  // Frames
  // ===========================================================================

  typedef class take_c;

  class frame_c;
    int           id;
    int           port;
    int           flow;
    byte unsigned bytes [];
    int           len;
    bit           tcp;
    bit           mergeable;
    bit           err;
    bit           csum_ok;
    bit           dropped;
    int           cut_beat = -1;
    int           net_len;
    int           pay_offset;
    int           pay_len;
    bit [15:0]    pay_sum;
    bit [31:0]    saddr;
    bit [31:0]    daddr;
    bit [15:0]    sport;
    bit [15:0]    dport;
    bit [31:0]    seq;
    bit [31:0]    ack;
    bit [15:0]    window;
    bit [7:0]     flags;
    int           stored_beats;
    longint       first_edge = -1;
    longint       last_edge = -1;
    bit           start_dropped;
    bit           end_dropped;
    bit           described;
    longint       described_edge = -1;
    int           record = -1;

    // Start rule inputs seen at the start
    int           start_free = -1;
    int           start_reserve = -1;
    int           start_records = -1;
    int           start_in_flight = -1;
    bit           start_prefetch;

    // Placement
    bit           placed;
    int           words;
    int           start_word = -1;
    bit           start_new;
    int           span;
    int           page [3];
    take_c        take [3];
    int           popped;
    int           taken;
    int           beats_seen;
    bit           ended;
    bit           queued;
    bit           follower;
    int           unread [3];
    bit           settled [3];
    int           saved_pointer;
    take_c        saved_take;
  endclass

  function automatic bit frame_bad(frame_c f);
    return f.err || !f.csum_ok || f.dropped;
  endfunction

  function automatic bit [15:0] fold(longint unsigned sum);
    while (sum >> 16 != 0) begin
      sum = (sum & 64'hffff) + (sum >> 16);
    end
    return 16'(sum);
  endfunction

  function automatic longint unsigned sum_bytes(byte unsigned data [], int first, int count);
    longint unsigned sum;
    sum = 0;
    for (int i = 0; i < count; i += 2) begin
      sum += {data[first+i], (i + 1 < count) ? data[first+i+1] : 8'd0};
    end
    return sum;
  endfunction

  int next_id = 0;

  // Ethernet frame with an IPv4 and TCP header, padded to 60 bytes
  function automatic frame_c make_tcp(int port, int flow, int pay_len, bit timestamps,
                                      bit [31:0] seq, bit [31:0] ack, bit [15:0] window, bit psh);
    frame_c f;
    int tcp_hdr;
    int ip_total;
    byte unsigned pseudo [];

    f = new();
    f.id         = next_id++;
    f.port       = port;
    f.flow       = flow;
    tcp_hdr      = timestamps ? 32 : 20;
    ip_total     = 20 + tcp_hdr + pay_len;
    f.len        = (14 + ip_total < 60) ? 60 : 14 + ip_total;
    f.bytes      = new[f.len];
    for (int i = 0; i < f.len; i++) f.bytes[i] = 8'h00;
    for (int i = 0; i < 12; i++) f.bytes[i] = 8'($urandom);
    f.bytes[12]  = 8'h08;
    f.bytes[13]  = 8'h00;
    f.saddr      = 32'h0a000000 | 32'(flow);
    f.daddr      = 32'hc0a80001 + 32'(port);
    f.sport      = 16'(1000 + flow);
    f.dport      = 16'd80;
    f.seq        = seq;
    f.ack        = ack;
    f.window     = window;
    f.flags      = psh ? 8'h18 : 8'h10;
    f.bytes[14]  = 8'h45;
    f.bytes[15]  = 8'h00;
    f.bytes[16]  = 8'(ip_total >> 8);
    f.bytes[17]  = 8'(ip_total);
    f.bytes[18]  = 8'($urandom);
    f.bytes[19]  = 8'($urandom);
    f.bytes[20]  = 8'h40;
    f.bytes[21]  = 8'h00;
    f.bytes[22]  = 8'd64;
    f.bytes[23]  = 8'd6;
    {f.bytes[26], f.bytes[27], f.bytes[28], f.bytes[29]} = f.saddr;
    {f.bytes[30], f.bytes[31], f.bytes[32], f.bytes[33]} = f.daddr;
    {f.bytes[24], f.bytes[25]} = ~fold(sum_bytes(f.bytes, 14, 20));
    {f.bytes[34], f.bytes[35]} = f.sport;
    {f.bytes[36], f.bytes[37]} = f.dport;
    {f.bytes[38], f.bytes[39], f.bytes[40], f.bytes[41]} = seq;
    {f.bytes[42], f.bytes[43], f.bytes[44], f.bytes[45]} = ack;
    f.bytes[46]  = 8'((tcp_hdr / 4) << 4);
    f.bytes[47]  = f.flags;
    {f.bytes[48], f.bytes[49]} = window;
    if (timestamps) begin
      f.bytes[54] = 8'h01;
      f.bytes[55] = 8'h01;
      f.bytes[56] = 8'h08;
      f.bytes[57] = 8'h0a;
      for (int i = 58; i < 66; i++) f.bytes[i] = 8'($urandom);
    end
    for (int i = 0; i < pay_len; i++) f.bytes[34 + tcp_hdr + i] = 8'($urandom);
    pseudo = new[12 + tcp_hdr + pay_len];
    {pseudo[0], pseudo[1], pseudo[2], pseudo[3]} = f.saddr;
    {pseudo[4], pseudo[5], pseudo[6], pseudo[7]} = f.daddr;
    pseudo[8]  = 8'd0;
    pseudo[9]  = 8'd6;
    {pseudo[10], pseudo[11]} = 16'(tcp_hdr + pay_len);
    for (int i = 0; i < tcp_hdr + pay_len; i++) pseudo[12 + i] = f.bytes[34 + i];
    {f.bytes[50], f.bytes[51]} = ~fold(sum_bytes(pseudo, 0, 12 + tcp_hdr + pay_len));
    f.tcp        = 1'b1;
    f.mergeable  = 1'b1;
    f.err        = 1'b0;
    f.csum_ok    = 1'b1;
    f.net_len    = ip_total;
    f.pay_offset = 26 + tcp_hdr;
    f.pay_len    = pay_len;
    f.pay_sum    = fold(sum_bytes(f.bytes, 34 + tcp_hdr, pay_len));
    return f;
  endfunction

  // Frame of another EtherType with random bytes
  function automatic frame_c make_other(int port, int len);
    frame_c f;
    f = new();
    f.id         = next_id++;
    f.port       = port;
    f.flow       = -1;
    f.len        = len;
    f.bytes      = new[len];
    for (int i = 0; i < len; i++) f.bytes[i] = 8'($urandom);
    f.bytes[12]  = 8'h88;
    f.bytes[13]  = 8'hb5;
    f.tcp        = 1'b0;
    f.mergeable  = 1'b0;
    f.err        = 1'b0;
    f.csum_ok    = 1'b1;
    f.net_len    = len - 14;
    f.pay_offset = 0;
    f.pay_len    = 0;
    f.pay_sum    = 16'd0;
    f.saddr      = $urandom;
    f.daddr      = $urandom;
    f.sport      = 16'($urandom);
    f.dport      = 16'($urandom);
    f.seq        = $urandom;
    f.ack        = $urandom;
    f.window     = 16'($urandom);
    f.flags      = 8'($urandom);
    return f;
  endfunction

  // Stored words of a frame of len bytes, and the length of a frame of words
  function automatic int words_of(int len);
    return (len - 8 + 31) / 32;
  endfunction

  function automatic int len_of(int words);
    return 32 * words + 8;
  endfunction

  // ===========================================================================
  // Port generators
  // ===========================================================================

  // Columns arrive at 25/32 of the core rate, as the lane FIFOs deliver them
  // at 781.25 MHz. A frame takes its start column, its data columns and the
  // idle columns that complete the minimum gap.
  frame_c port_queue [4][$];
  frame_c accepted   [4][$];
  frame_c sent       [$];
  frame_c current    [4];
  frame_c last_start [4];
  frame_c start_before [4];
  int     column     [4];
  int     columns    [4];
  int     beats      [4];
  int     phase      [4];
  int     rate_num = 25;
  int     gap_extra = 0;

  task automatic drive_ports();
    for (int p = 0; p < 4; p++) begin
      bit emit;
      rxs_valid[p]   <= 1'b0;
      rxs_first[p]   <= 1'b0;
      rxs_last[p]    <= 1'b0;
      rxs_err[p]     <= 1'b0;
      rxs_csum_ok[p] <= 1'b0;
      phase[p] += rate_num;
      emit = phase[p] >= 32;
      if (emit) phase[p] -= 32;
      if (!emit) continue;
      if (current[p] == null) begin
        if (port_queue[p].size() == 0) continue;
        current[p] = port_queue[p].pop_front();
        column[p]  = 0;
        beats[p]   = (current[p].len - 8 + 15) / 16;
        columns[p] = (8 + current[p].len + 9 + 15) / 16 + gap_extra;
        if (current[p].cut_beat >= 0 && current[p].cut_beat < beats[p]) beats[p] = current[p].cut_beat + 1;
        current[p].stored_beats = beats[p];
      end
      if (column[p] >= 1 && column[p] <= beats[p]) begin
        frame_c f;
        int b;
        logic [127:0] data;
        f = current[p];
        b = column[p] - 1;
        data = '0;
        for (int i = 0; i < 16; i++) begin
          int s;
          s = 16 * b + i;
          if (s + 8 < f.len) data[8*i +: 8] = f.bytes[s + 8];
        end
        rxs_valid[p]           <= 1'b1;
        rxs_data[128*p +: 128] <= data;
        rxs_first[p]           <= b == 0;
        rxs_last[p]            <= b == beats[p] - 1;
        if (b == 0) begin
          start_before[p] = last_start[p];
          last_start[p]   = f;
          sent.push_back(f);
        end
        if (b == beats[p] - 1) begin
          rxs_err[p]               <= f.err;
          rxs_csum_ok[p]           <= f.csum_ok;
          rxs_tcp[p]               <= f.tcp;
          rxs_mergeable[p]         <= f.mergeable;
          rxs_saddr[32*p +: 32]    <= f.saddr;
          rxs_daddr[32*p +: 32]    <= f.daddr;
          rxs_sport[16*p +: 16]    <= f.sport;
          rxs_dport[16*p +: 16]    <= f.dport;
          rxs_seq[32*p +: 32]      <= f.seq;
          rxs_ack[32*p +: 32]      <= f.ack;
          rxs_window[16*p +: 16]   <= f.window;
          rxs_tcp_flags[8*p +: 8]  <= f.flags;
          rxs_pay_offset[7*p +: 7] <= 7'(f.pay_offset);
          rxs_pay_len[12*p +: 12]  <= 12'(f.pay_len);
          rxs_pay_sum[16*p +: 16]  <= f.pay_sum;
          rxs_net_len[12*p +: 12]  <= 12'(f.net_len);
          rxs_len[12*p +: 12]      <= 12'(f.len - 8);
          accepted[p].push_back(f);
        end
      end
      column[p]++;
      if (column[p] >= columns[p]) current[p] = null;
    end
  endtask

  // Put a frame on an idle port so that its first beat is driven after the
  // given number of columns, which are cycles with rate_num at 32
  task automatic place_frame(int p, frame_c f, int delay);
    current[p] = f;
    column[p]  = 1 - delay;
    beats[p]   = (f.len - 8 + 15) / 16;
    columns[p] = (8 + f.len + 9 + 15) / 16 + gap_extra;
    f.stored_beats = beats[p];
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() != 0 || current[p] != null) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Placement model
  // ===========================================================================

  // A take is one page handed to a port from its prefetch register. Its
  // number is learned from the first word that the port writes into it.
  class take_c;
    int id;
    int port;
    int page = -1;
    int frames;
  endclass

  typedef struct {
    frame_c f;
    int     k;
  } word_t;

  typedef struct {
    frame_c f;
    int     k;
    int     bank;
    int     addr;
    longint due;
  } bank_check_t;

  int          port_pointer [4];
  take_c       port_take [4];
  frame_c      port_frame [4];
  take_c       takes [$];
  int          next_take = 0;
  word_t       expected_words [4][$];
  frame_c      live [$];
  frame_c      occupant [32][64];
  int          occupant_word [32][64];
  bit          read_flag [32][64];
  bank_check_t bank_checks [$];
  longint      last_write [8][256];

  int placement_checks = 0;
  int words_checked = 0;
  int pages_learned = 0;
  int three_page_frames = 0;
  int odd_crossings = 0;

  function automatic take_c new_take(int p);
    take_c t;
    t = new();
    t.id   = next_take++;
    t.port = p;
    takes.push_back(t);
    port_take[p] = t;
    return t;
  endfunction

  // Place a frame whose start is sampled now. It starts at the first pair
  // boundary at or after the port's pointer, or on a new page when the
  // port holds none or its page is full.
  function automatic void place_start(int p, frame_c f);
    int start;
    f.saved_pointer = port_pointer[p];
    f.saved_take    = port_take[p];
    start = (port_pointer[p] + 1) & ~1;
    f.start_new = port_take[p] == null || start >= 64;
    if (f.start_new) start = 0;
    f.start_word = start;
    f.words      = (f.stored_beats + 1) / 2;
    f.span       = (start + f.words - 1) / 64 + 1;
    f.taken      = f.start_new;
    f.popped     = 0;
    f.beats_seen = 0;
    f.placed     = 1'b1;
    for (int j = 0; j < 3; j++) begin
      f.page[j]    = -1;
      f.unread[j]  = 0;
      f.settled[j] = j >= f.span;
    end
    f.take[1] = null;
    f.take[2] = null;
    f.take[0] = port_take[p];
    if (f.start_new) f.take[0] = new_take(p);
    f.take[0].frames++;
    port_pointer[p] = start + f.words - 64 * (f.span - 1);
    port_frame[p]   = f;
    for (int k = 0; k < f.words; k++) expected_words[p].push_back('{f, k});
    live.push_back(f);
  endfunction

  // A refused start leaves the port as it was
  function automatic void unplace_start(int p, frame_c f);
    if (f.start_new) begin
      void'(takes.pop_back());
      port_take[p] = f.saved_take;
    end else begin
      f.take[0].frames--;
    end
    port_pointer[p] = f.saved_pointer;
    port_frame[p]   = null;
    for (int k = 0; k < f.words; k++) void'(expected_words[p].pop_back());
    foreach (live[i]) begin
      if (live[i] == f) begin
        live.delete(i);
        break;
      end
    end
    f.placed = 1'b0;
  endfunction

  // Crossing of a frame into its next page at the first beat of word 64,
  // which must find a page in the port's prefetch register
  int crossings = 0;
  int crossings_empty = 0;

  function automatic void note_beat(int p, frame_c f);
    for (int j = 1; j < f.span; j++) begin
      if (f.beats_seen == 2 * (64 * j - f.start_word)) begin
        f.take[j] = new_take(p);
        f.taken++;
        crossings++;
        if (j == 2) three_page_frames++;
        if (f.start_word % 64 != 0) odd_crossings++;
        if (!probe_prefetch_valid[p]) begin
          $display("BENCH ERROR cycle %0d: frame %0d of port %0d crosses into its page %0d with no prefetched page",
                   cycle, f.id, p, j);
          crossings_empty++;
          errors++;
        end
      end
    end
    f.beats_seen++;
  endfunction

  function automatic int first_needed(frame_c f);
    return f.follower ? f.pay_offset / 32 : 0;
  endfunction

  function automatic int last_needed(frame_c f);
    int k;
    k = (f.net_len + 5) / 32;
    return (k < f.words) ? k : f.words - 1;
  endfunction

  // A bad frame drops every hold once its last word is written, and a good
  // one the pages that hold only its padding
  function automatic void settle_bad(frame_c f);
    if (f.placed && f.ended && f.popped == f.words) begin
      for (int j = 0; j < 3; j++) begin
        if (frame_bad(f) || j > (f.start_word + last_needed(f)) / 64) f.settled[j] = 1'b1;
      end
    end
  endfunction

  // A write queue pop of port p: the head's bank and address must be those
  // of the next word of the port's frames
  task automatic note_pop(int p);
    word_t  e;
    frame_c f;
    take_c  t;
    int     bank;
    int     addr;
    int     page;
    int     word;
    int     position;
    int     j;
    if (expected_words[p].size() == 0) begin
      $display("BENCH ERROR cycle %0d: port %0d wrote a word with none expected", cycle, p);
      errors++;
      return;
    end
    e        = expected_words[p].pop_front();
    f        = e.f;
    bank     = int'(probe_head_bank[3*p +: 3]);
    addr     = int'(probe_head_addr[8*p +: 8]);
    page     = addr >> 3;
    word     = (addr & 7) * 8 + ((bank - page) & 7);
    position = f.start_word + e.k;
    j        = position / 64;
    t        = f.take[j];
    if (t == null) begin
      $display("BENCH ERROR cycle %0d: frame %0d word %0d written before its page %0d was taken", cycle, f.id,
               e.k, j);
      errors++;
      return;
    end
    if (word != position % 64) begin
      $display("BENCH ERROR frame %0d word %0d written at word %0d of page %0d, expected word %0d",
               f.id, e.k, word, page, position % 64);
      errors++;
    end
    if (t.page < 0) begin
      if (page_owed_elsewhere(page)) begin
        $display("BENCH ERROR cycle %0d: port %0d took page %0d, which is still held", cycle, p, page);
        errors++;
      end
      t.page = page;
      pages_learned++;
    end else if (t.page != page) begin
      $display("BENCH ERROR frame %0d word %0d written to page %0d, expected page %0d", f.id, e.k, page, t.page);
      errors++;
    end
    f.page[j] = page;
    placement_checks++;
    occupant[page][word]      = f;
    occupant_word[page][word] = e.k;
    read_flag[page][word]     = 1'b0;
    bank_checks.push_back('{f, e.k, bank, addr, cycle + 2});
    f.popped++;
    settle_bad(f);
  endtask

  function automatic void check_bank_word(bank_check_t c);
    logic [255:0] word;
    int stored;
    stored = 16 * c.f.stored_beats;
    word   = bank_word(c.bank, c.addr);
    for (int i = 0; i < 32 && 32 * c.k + i < stored; i++) begin
      logic [7:0] want;
      want = (32 * c.k + i + 8 < c.f.len) ? c.f.bytes[32 * c.k + i + 8] : 8'd0;
      if (word[8*i +: 8] !== want) begin
        $display("BENCH ERROR frame %0d word %0d differs in bank %0d at %0d", c.f.id, c.k, c.bank, c.addr);
        errors++;
        return;
      end
    end
    words_checked++;
  endfunction

  // A read of a word that a queued frame still needs
  function automatic void note_read(int bank, int addr);
    int     page;
    int     word;
    int     k;
    int     j;
    frame_c f;
    page = addr >> 3;
    word = (addr & 7) * 8 + ((bank - page) & 7);
    f    = occupant[page][word];
    if (f == null) return;
    if (!f.queued || read_flag[page][word]) return;
    read_flag[page][word] = 1'b1;
    k = occupant_word[page][word];
    if (k < first_needed(f) || k > last_needed(f)) return;
    j = (f.start_word + k) / 64;
    f.unread[j]--;
    if (f.unread[j] == 0) f.settled[j] = 1'b1;
  endfunction

  // A pushed frame is read from its first needed word to its last
  function automatic void note_queued(frame_c f);
    f.queued = 1'b1;
    for (int j = 0; j < 3; j++) f.unread[j] = 0;
    for (int k = first_needed(f); k <= last_needed(f); k++) f.unread[(f.start_word + k) / 64]++;
    for (int j = 0; j < f.span; j++) begin
      f.settled[j] = f.unread[j] == 0;
      if (f.page[j] >= 0) begin
        for (int w = 0; w < 64; w++) if (occupant[f.page[j]][w] == f) read_flag[f.page[j]][w] = 1'b0;
      end
    end
  endfunction

  // Pages held by the model: each port's last take, and every take of a
  // frame not yet read or, for a bad frame, not yet written
  int owed_known;
  int owed_unknown;
  bit owed_page [32];

  bit owed_seen [int];

  function automatic void count_owed();
    owed_seen.delete();
    owed_known   = 0;
    owed_unknown = 0;
    foreach (owed_page[i]) owed_page[i] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (port_take[p] != null) mark_take(port_take[p]);
    end
    for (int i = live.size() - 1; i >= 0; i--) begin
      frame_c f;
      bit     done;
      f = live[i];
      done = f.ended || f.start_dropped;
      for (int j = 0; j < f.span; j++) begin
        if (!f.settled[j]) begin
          done = 1'b0;
          if (f.take[j] != null) mark_take(f.take[j]);
        end
      end
      if (done) live.delete(i);
    end
  endfunction

  function automatic void mark_take(take_c t);
    if (owed_seen.exists(t.id)) return;
    owed_seen[t.id] = 1'b1;
    if (t.page < 0) begin
      owed_unknown++;
    end else if (owed_page[t.page]) begin
      $display("BENCH ERROR cycle %0d: page %0d held by two takes", cycle, t.page);
      errors++;
    end else begin
      owed_page[t.page] = 1'b1;
      owed_known++;
    end
  endfunction

  function automatic bit page_owed_elsewhere(int page);
    count_owed();
    return owed_page[page];
  endfunction

  function automatic int held_pages();
    count_owed();
    return owed_known + owed_unknown;
  endfunction

  // Ports' pages that hold no frame, which pages_free counts as free
  function automatic int idle_port_pages();
    int n;
    n = 0;
    for (int p = 0; p < 4; p++) begin
      bit busy;
      if (port_take[p] == null) continue;
      busy = 1'b0;
      foreach (live[i]) begin
        for (int j = 0; j < live[i].span; j++) begin
          if (live[i].take[j] == port_take[p] && !live[i].settled[j]) busy = 1'b1;
        end
      end
      if (!busy) n++;
    end
    return n;
  endfunction

  task automatic clear_placement();
    for (int p = 0; p < 4; p++) begin
      port_pointer[p] = 64;
      port_take[p]    = null;
      port_frame[p]   = null;
      expected_words[p].delete();
    end
    live.delete();
    takes.delete();
    bank_checks.delete();
    foreach (occupant[i, j]) begin
      occupant[i][j]  = null;
      read_flag[i][j] = 1'b0;
    end
  endtask

  // ===========================================================================
  // Header pipeline stand-in
  // ===========================================================================

  // Every frame is its own datagram, except frames of merge_flow, which are
  // chained up to chain_target frames or 16 KB of payload. Datagrams wait in
  // flush_list and are pushed up to two a cycle: any datagram in the first
  // slot, and a frame alone behind it in the second. queue_push is the
  // number pushed.
  class flush_c;
    frame_c frames [$];
    bit     together;
    bit     unmerged;
  endclass

  frame_c chain [$];
  flush_c flush_list [$];
  int     merge_flow = -1;
  int     chain_target = 4;
  int     chain_low = 2;
  int     chain_span = 10;
  int     pair_percent = 50;
  bit     push_hold = 1'b0;
  int     desc_pointer = 0;
  int     records_pushed = 0;
  frame_c held_frames [$];
  bit     hold_all = 1'b0;

  byte unsigned expected [$][$];
  int     expected_port [$];
  int     expected_frames [$];
  int     merged_pushes = 0;
  int     unmerged_chains = 0;
  int     double_pushes = 0;
  int     patch_low_cycles = 0;

  // Link writes wait here, one a cycle
  int     link_list [$][2];

  always_comb begin
    desc_ready = 4'd0;
    for (int i = 0; i < 4; i++) begin
      int p;
      p = (desc_pointer + i) % 4;
      if (desc_valid[p] && desc_ready == 4'd0) desc_ready[p] = 1'b1;
    end
  end

  function automatic void expect_single(frame_c f);
    byte unsigned d [$];
    d.push_back(f.bytes[12]);
    d.push_back(f.bytes[13]);
    d.push_back(8'd0);
    d.push_back(8'd0);
    for (int i = 0; i < f.net_len; i++) d.push_back(f.bytes[14 + i]);
    expected.push_back(d);
    expected_port.push_back(f.port);
    expected_frames.push_back(1);
    f.follower = 1'b0;
    note_queued(f);
  endfunction

  // Merged datagram built from the frames, with both checksums computed
  // over the finished bytes
  function automatic void expect_chain(frame_c frames [$]);
    byte unsigned d [$];
    byte unsigned pseudo [];
    frame_c first;
    frame_c last;
    int hdr;
    int total;
    int tcp_len;
    int pay;
    bit [15:0] sum;
    first = frames[0];
    last  = frames[frames.size() - 1];
    hdr   = first.pay_offset - 6;
    pay   = 0;
    foreach (frames[i]) pay += frames[i].pay_len;
    total   = hdr + pay;
    tcp_len = total - 20;
    d.push_back(8'h08);
    d.push_back(8'h00);
    d.push_back(8'd0);
    d.push_back(8'd0);
    for (int i = 0; i < hdr; i++) d.push_back(first.bytes[14 + i]);
    foreach (frames[i]) begin
      for (int j = 0; j < frames[i].pay_len; j++) d.push_back(frames[i].bytes[frames[i].pay_offset + 8 + j]);
    end
    d[6]  = 8'(total >> 8);
    d[7]  = 8'(total);
    d[14] = 8'd0;
    d[15] = 8'd0;
    {d[32], d[33], d[34], d[35]} = last.ack;
    d[37][3] = last.flags[3];
    {d[38], d[39]} = last.window;
    d[40] = 8'd0;
    d[41] = 8'd0;
    begin
      longint unsigned s;
      s = 0;
      for (int i = 0; i < 20; i += 2) s += {d[4 + i], d[5 + i]};
      sum = ~fold(s);
    end
    {d[14], d[15]} = sum;
    pseudo = new[12 + tcp_len];
    for (int i = 0; i < 8; i++) pseudo[i] = d[16 + i];
    pseudo[8]  = 8'd0;
    pseudo[9]  = 8'd6;
    {pseudo[10], pseudo[11]} = 16'(tcp_len);
    for (int i = 0; i < tcp_len; i++) pseudo[12 + i] = d[24 + i];
    {d[40], d[41]} = ~fold(sum_bytes(pseudo, 0, 12 + tcp_len));
    expected.push_back(d);
    expected_port.push_back(first.port);
    expected_frames.push_back(frames.size());
    foreach (frames[i]) begin
      frames[i].follower = i != 0;
      note_queued(frames[i]);
    end
  endfunction

  function automatic flush_c make_flush(frame_c frames [$]);
    flush_c fl;
    fl = new();
    fl.frames = frames;
    return fl;
  endfunction

  function automatic void flush_chain();
    if (chain.size() == 0) return;
    flush_list.push_back(make_flush(chain));
    chain.delete();
  endfunction

  function automatic void flush_alone(frame_c f);
    frame_c frames [$];
    frames.push_back(f);
    flush_list.push_back(make_flush(frames));
  endfunction

  function automatic void flush_held(frame_c f);
    if (f == null) begin
      $display("BENCH ERROR no held frame to flush");
      errors++;
      return;
    end
    foreach (held_frames[i]) begin
      if (held_frames[i] == f) begin
        held_frames.delete(i);
        flush_alone(f);
        return;
      end
    end
    $display("BENCH ERROR frame %0d is not held", f.id);
    errors++;
  endfunction

  // Records that the bench still holds in chains and in held frames
  function automatic int held_records();
    int n;
    n = chain.size() + held_frames.size();
    foreach (flush_list[i]) n += flush_list[i].frames.size();
    return n;
  endfunction

  function automatic frame_c next_good(int p);
    while (accepted[p].size() != 0) begin
      frame_c f;
      f = accepted[p].pop_front();
      if (!frame_bad(f)) return f;
    end
    return null;
  endfunction

  int descriptors_taken = 0;
  int frames_expected = 0;

  task automatic take_descriptor();
    for (int p = 0; p < 4; p++) begin
      if (desc_valid[p] && desc_ready[p]) begin
        frame_c f;
        int     record;
        f = next_good(p);
        record = int'(desc_record);
        if (f == null) begin
          $display("BENCH ERROR descriptor on port %0d with no frame", p);
          errors++;
        end else begin
          if (desc_seq[32*p +: 32] != f.seq || desc_saddr[32*p +: 32] != f.saddr ||
              desc_len[12*p +: 12] != 12'(f.len - 8) || desc_pay_len[12*p +: 12] != 12'(f.pay_len) ||
              desc_psh[p] != f.flags[3] || desc_tcp[p] != f.tcp || desc_mergeable[p] != f.mergeable ||
              desc_pay_sum[16*p +: 16] != f.pay_sum || desc_ack[32*p +: 32] != f.ack ||
              desc_window[16*p +: 16] != f.window || desc_daddr[32*p +: 32] != f.daddr ||
              desc_sport[16*p +: 16] != f.sport || desc_dport[16*p +: 16] != f.dport) begin
            $display("BENCH ERROR descriptor fields of frame %0d on port %0d", f.id, p);
            errors++;
          end
          allocate_record(f, record);
          frames_expected++;
          descriptors_taken++;
          f.described = 1'b1;
          f.described_edge = cycle;
          if (f.flow == merge_flow && merge_flow >= 0) begin
            int pay;
            pay = 0;
            foreach (chain[i]) pay += chain[i].pay_len;
            if (chain.size() != 0 && pay + f.pay_len > 16384) flush_chain();
            if (chain.size() != 0) link_list.push_back('{chain[$].record, record});
            chain.push_back(f);
            if (chain.size() >= chain_target) begin
              flush_chain();
              chain_target = chain_low + $urandom_range(0, chain_span);
            end
          end else if (hold_all) begin
            held_frames.push_back(f);
          end else begin
            flush_alone(f);
          end
        end
        desc_pointer <= (p + 1) % 4;
      end
    end
  endtask

  task automatic drive_links();
    link_valid <= 1'b0;
    if (link_list.size() != 0) begin
      link_valid <= 1'b1;
      link_prev  <= 8'(link_list[0][0]);
      link_next  <= 8'(link_list[0][1]);
      link_list.pop_front();
    end
  endtask

  function automatic void push_expect(flush_c fl, bit merged);
    if (merged) begin
      expect_chain(fl.frames);
    end else begin
      foreach (fl.frames[i]) expect_single(fl.frames[i]);
    end
    foreach (fl.frames[i]) walker_order.push_back(fl.frames[i].record);
    records_pushed += fl.frames.size();
  endfunction

  task automatic drive_queue();
    flush_c first;
    flush_c second;
    bit     merged;

    flush_records  <= 9'(records_pushed);
    records_pushed = 0;
    queue_push     <= 2'b00;
    if (!patch_room) patch_low_cycles++;
    if (push_hold || flush_list.size() == 0) return;
    if (flush_list[0].frames.size() == 0) begin
      void'(flush_list.pop_front());
      return;
    end

    // The store takes a chain link and a push in different cycles, as the
    // header pipeline drives them, so every pending link goes first
    if (link_list.size() != 0) return;

    first  = null;
    second = null;
    first = flush_list.pop_front();
    if (flush_list.size() != 0 && flush_list[0].frames.size() == 1 &&
        (first.together || $urandom_range(0, 99) < pair_percent)) begin
      second = flush_list.pop_front();
    end else if (first.together) begin
      $display("BENCH ERROR push pair without a frame alone behind it");
      errors++;
    end

    if (first != null) begin
      frame_c head;
      frame_c tail;
      int     pay;
      byte unsigned payload [];
      int     n;
      head   = first.frames[0];
      tail   = first.frames[first.frames.size() - 1];
      merged = first.frames.size() > 1 && !first.unmerged && patch_room;
      if (first.frames.size() > 1 && !merged) unmerged_chains++;
      if (merged) merged_pushes++;
      pay = 0;
      foreach (first.frames[i]) pay += first.frames[i].pay_len;
      payload = new[pay];
      n = 0;
      foreach (first.frames[i]) begin
        for (int j = 0; j < first.frames[i].pay_len; j++) begin
          payload[n++] = first.frames[i].bytes[first.frames[i].pay_offset + 8 + j];
        end
      end
      queue_push         <= 2'd1;
      queue_first_head   <= 8'(head.record);
      queue_first_tail   <= 8'(tail.record);
      queue_first_merged <= merged;
      queue_pay_len      <= 15'(pay);
      queue_pay_sum      <= fold(sum_bytes(payload, 0, pay));
      queue_ack          <= tail.ack;
      queue_window       <= tail.window;
      queue_psh          <= tail.flags[3];
      push_expect(first, merged);
    end
    if (second != null) begin
      queue_push        <= 2'd2;
      queue_second_head <= 8'(second.frames[0].record);
      push_expect(second, 1'b0);
      double_pushes++;
    end
  endtask

  // ===========================================================================
  // Record model
  // ===========================================================================

  // Records are allocated when a descriptor is taken and freed when the
  // walker takes them, in the order pushed. A walker take shows as
  // records_free one higher than the allocations of the cycle before give.
  int     record_owner [256];
  longint record_freed [256];
  int     walker_order [$];
  bit     records_known = 1'b0;
  int     free_before;
  int     returning_before;
  int     allocated_before;
  int     pushed_before;
  int     records_owned = 0;
  int     records_low = 256;
  int     record_checks = 0;
  int     lowest_misses = 0;
  int     walker_takes = 0;

  function automatic void allocate_record(frame_c f, int record);
    if (record_owner[record] >= 0) begin
      $display("BENCH ERROR cycle %0d: record %0d given to frame %0d while frame %0d holds it",
               cycle, record, f.id, record_owner[record]);
      errors++;
    end
    for (int r = 0; r < record; r++) begin
      if (record_owner[r] < 0 && cycle - record_freed[r] > 2) begin
        lowest_misses++;
        if (lowest_misses <= 5) begin
          $display("BENCH ERROR cycle %0d: record %0d given while record %0d is free", cycle, record, r);
        end
        errors++;
        break;
      end
    end
    record_owner[record] = f.id;
    f.record = record;
    records_owned++;
  endfunction

  task automatic check_records();
    int allocated;
    int taken;
    allocated = $countones(desc_valid & desc_ready);
    if (allocated > 1) begin
      $display("BENCH ERROR two descriptors taken in one cycle");
      errors++;
    end
    if (records_known) begin
      taken = int'(records_free) - free_before + allocated_before;
      if (taken < 0 || taken > 1) begin
        $display("BENCH ERROR cycle %0d: records free %0d after %0d, with %0d allocated",
                 cycle, records_free, free_before, allocated_before);
        errors++;
      end else if (taken == 1) begin
        if (walker_order.size() == 0) begin
          $display("BENCH ERROR cycle %0d: a record freed with none queued", cycle);
          errors++;
        end else begin
          int r;
          r = walker_order.pop_front();
          record_owner[r] = -1;
          record_freed[r] = cycle;
          records_owned--;
          walker_takes++;
        end
      end
      if (int'(records_returning) != returning_before + pushed_before - taken) begin
        $display("BENCH ERROR cycle %0d: %0d records returning, expected %0d from %0d pushed and %0d taken",
                 cycle, records_returning, returning_before + pushed_before - taken, pushed_before, taken);
        errors++;
      end
      record_checks++;
    end
    if (int'(records_free) + records_owned != 256) begin
      $display("BENCH ERROR cycle %0d: %0d records free with %0d owned", cycle, records_free, records_owned);
      errors++;
    end
    if (int'(records_free) < records_low) records_low = int'(records_free);
    free_before      = int'(records_free);
    returning_before = int'(records_returning);
    allocated_before = allocated;
    pushed_before    = int'(flush_records);
    records_known    = 1'b1;
  endtask

  task automatic clear_records();
    foreach (record_owner[r]) begin
      record_owner[r] = -1;
      record_freed[r] = -100;
    end
    walker_order.delete();
    records_known = 1'b0;
    records_owned = 0;
  endtask

  // ===========================================================================
  // Store checks
  // ===========================================================================

  // Start rule. Pages: two for a port between frames or starting, two less
  // those taken for a port inside a frame, and the prefetched page for one
  // that has taken two. Records: the frames started and not yet taken, plus
  // nine, from the counts of the cycle before the start (records_allowed is
  // a register that leaves reset set). A start on a new page needs a
  // prefetched page, and a port whose descriptor queue holds two frames
  // refuses starts. Pages are judged on the counts of the cycle in which
  // the start is sampled, and the outcome is seen a cycle later on
  // stat_no_page.
  frame_c start_pending [4];
  bit     start_expected [4];
  int     start_checks = 0;
  int     refused_pages = 0;
  int     refused_records = 0;
  int     refused_prefetch = 0;
  int     refused_descriptors = 0;
  int     starts_at_reserve = 0;
  int     pages_low = 64;
  int     bound_checks = 0;
  int     bound_tight = 0;
  int     end_drops = 0;
  int     records_free_before = 256;
  int     in_flight_before = 0;

  function automatic int page_reserve();
    int reserve;
    reserve = 0;
    for (int p = 0; p < 4; p++) begin
      frame_c f;
      f = port_frame[p];
      if (f == null) reserve += 2;
      else if (f.ended) reserve += 2;
      else if (f.taken < 2) reserve += 2 - f.taken;
      else reserve += int'(probe_prefetch_valid[p]);
    end
    return reserve;
  endfunction

  function automatic int records_in_flight();
    int n;
    n = 0;
    for (int p = 0; p < 4; p++) begin
      frame_c f;
      f = port_frame[p];
      if (f != null) n += int'(!f.ended);
      foreach (accepted[p][i]) begin
        frame_c g;
        g = accepted[p][i];
        if (g.ended && !g.described && !g.start_dropped && (!frame_bad(g) || g.popped < g.words)) n++;
      end
    end
    return n;
  endfunction

  task automatic check_store();
    int reserve;
    int in_flight;

    // Bank writes and reads at this edge
    for (int b = 0; b < 8; b++) begin
      if (probe_bank_ce[b] && probe_bank_we[b]) last_write[b][probe_bank_addr[8*b +: 8]] = cycle;
    end

    // Outcome of the starts sampled at the last edge
    for (int p = 0; p < 4; p++) begin
      frame_c f;
      f = start_pending[p];
      if (f == null) continue;
      start_pending[p] = null;
      if (stat_no_page[p]) begin
        f.start_dropped = 1'b1;
        unplace_start(p, f);
      end
      start_checks++;
      if (stat_no_page[p] == start_expected[p]) begin
        $display("BENCH ERROR cycle %0d: start of frame %0d on port %0d %s with %0d pages free against %0d, %0d records free against %0d in flight, prefetch %0d, new page %0d",
                 cycle, f.id, p, stat_no_page[p] ? "refused" : "accepted", f.start_free, f.start_reserve,
                 f.start_records, f.start_in_flight, f.start_prefetch, f.start_new);
        errors++;
      end
    end

    // Refills, judged on the ports as they stood in the cycle before
    check_refill();

    // The free pages, in the bitmap and the prefetch registers, never count
    // a page that a frame or a port still holds
    count_owed();
    if (int'(probe_free_number) > 32 - owed_known - owed_unknown) begin
      $display("BENCH ERROR cycle %0d: %0d pages free while the model holds %0d and %0d not yet written",
               cycle, probe_free_number, owed_known, owed_unknown);
      errors++;
    end
    if (int'(probe_free_number) == 32 - owed_known - owed_unknown) bound_tight++;
    bound_checks++;
    if (int'(probe_free_number) < pages_low) pages_low = int'(probe_free_number);

    // Reads and pops of the cycle before
    for (int b = 0; b < 8; b++) begin
      if (probe_bank_ce[b] && !probe_bank_we[b]) note_read(b, int'(probe_bank_addr[8*b +: 8]));
    end
    for (int p = 0; p < 4; p++) if (probe_pop[p]) note_pop(p);
    for (int i = bank_checks.size() - 1; i >= 0; i--) begin
      if (bank_checks[i].due <= cycle) begin
        check_bank_word(bank_checks[i]);
        bank_checks.delete(i);
      end
    end

    // Beats sampled at this edge
    reserve   = page_reserve();
    in_flight = records_in_flight();
    for (int p = 0; p < 4; p++) begin
      if (rxs_valid[p] && rxs_first[p] && last_start[p] != null) begin
        frame_c f;
        f = last_start[p];
        f.first_edge      = cycle;
        f.start_free      = int'(probe_free_number);
        f.start_reserve   = reserve;
        f.start_records   = records_free_before;
        f.start_in_flight = in_flight_before;
        f.start_prefetch  = probe_prefetch_valid[p];
        place_start(p, f);
        start_expected[p] = int'(probe_free_number) >= reserve && records_free_before >= in_flight_before + 9 &&
                            (!f.start_new || probe_prefetch_valid[p]) && probe_desc_count[p] != 2'd2;
        if (int'(probe_free_number) < reserve) refused_pages++;
        else if (records_free_before < in_flight_before + 9) refused_records++;
        else if (f.start_new && !probe_prefetch_valid[p]) refused_prefetch++;
        else if (probe_desc_count[p] == 2'd2) refused_descriptors++;
        else if (int'(probe_free_number) == reserve) starts_at_reserve++;
        start_pending[p] = f;
      end
    end
    records_free_before = int'(records_free);
    in_flight_before    = in_flight;
    for (int p = 0; p < 4; p++) begin
      frame_c f;
      f = port_frame[p];
      if (f == null || !rxs_valid[p]) continue;
      if (!f.ended) begin
        note_beat(p, f);
        if (rxs_last[p] || rxs_err[p]) begin
          f.ended     = 1'b1;
          f.last_edge = cycle;
          settle_bad(f);
        end
      end
    end
  endtask

  task automatic clear_store_model();
    for (int p = 0; p < 4; p++) start_pending[p] = null;
    records_free_before = 256;
    in_flight_before    = 0;
    clear_placement();
    clear_records();
    clear_refill();
  endtask

  // ===========================================================================
  // Descriptor release
  // ===========================================================================

  // A good frame's descriptor is shown once only its last word is left in
  // the write queue, and that word must leave the queue within four cycles
  bit     release_noted [4];
  frame_c release_frame [4];
  longint release_edge [4];
  int     releases_checked = 0;
  int     release_delay_max = 0;

  function automatic frame_c first_good(int p);
    foreach (accepted[p][i]) if (!frame_bad(accepted[p][i])) return accepted[p][i];
    return null;
  endfunction

  task automatic check_release();
    for (int p = 0; p < 4; p++) begin
      if (release_frame[p] != null) begin
        frame_c f;
        f = release_frame[p];
        if (f.popped == f.words) begin
          if (int'(cycle - release_edge[p]) > release_delay_max) release_delay_max = int'(cycle - release_edge[p]);
          release_frame[p] = null;
        end else if (cycle - release_edge[p] > 4) begin
          $display("BENCH ERROR frame %0d: last word still queued four cycles after its release", f.id);
          errors++;
          release_frame[p] = null;
        end
      end
      if (desc_valid[p] && !release_noted[p]) begin
        frame_c f;
        f = first_good(p);
        release_noted[p] = 1'b1;
        if (f == null) begin
          $display("BENCH ERROR descriptor released on port %0d with no frame", p);
          errors++;
        end else if (f.popped < f.words - 1) begin
          $display("BENCH ERROR frame %0d released with %0d of %0d words written", f.id, f.popped, f.words);
          errors++;
        end else begin
          releases_checked++;
          if (f.popped < f.words) begin
            release_frame[p] = f;
            release_edge[p]  = cycle;
          end
        end
      end
      if (desc_valid[p] && desc_ready[p]) release_noted[p] = 1'b0;
    end
  endtask

  // ===========================================================================
  // Write bus arbitration
  // ===========================================================================

  // Each queue head that the reader does not hold off, and that no other
  // writer of its write bus outranks, must be popped in the same cycle, and
  // no other head may be. Banks b and b + 4 share a bus. A queue is urgent
  // with two or more words or with the last word of a frame at its head.
  // Urgent outranks not urgent, and among equals the order starts at the
  // port named by the arbiter's rotate register, which must step by one
  // every cycle.
  int         pop_checks = 0;
  int         pop_errors = 0;
  bit         rotate_known = 1'b0;
  logic [1:0] rotate_expected;

  always @(posedge clk) begin
    if (!rst_n) begin
      rotate_known = 1'b0;
    end else begin
      logic [3:0] valid;
      logic [3:0] urgent;
      logic [2:0] bank [4];
      logic [3:0] read_hit;
      logic       reader_wins;
      logic [3:0] candidate;
      logic [3:0] expected_pop;
      logic [1:0] first;
      int         position [4];

      for (int p = 0; p < 4; p++) begin
        valid[p]  = probe_queue_count[p] != 3'd0;
        urgent[p] = valid[p] & ((probe_queue_count[p] >= 3'd2) | probe_head_last[p]);
        bank[p]   = probe_head_bank[3*p +: 3];
      end

      // Reader against urgent heads
      reader_wins = probe_read_request;
      for (int p = 0; p < 4; p++) begin
        read_hit[p] = probe_read_request & probe_read_banks[bank[p]];
        if (urgent[p] & read_hit[p]) reader_wins = 1'b0;
      end
      if (probe_read_grant !== reader_wins) begin
        if (pop_errors < 10) begin
          $display("BENCH ERROR cycle %0d: read grant %0d, expected %0d with urgent heads %b", cycle,
                   probe_read_grant, reader_wins, urgent);
        end
        pop_errors++;
        errors++;
      end

      // Rotating order
      first = probe_rotate;
      if (rotate_known && first !== rotate_expected) begin
        if (pop_errors < 10) $display("BENCH ERROR cycle %0d: write order starts at port %0d, expected %0d",
                                      cycle, first, rotate_expected);
        pop_errors++;
        errors++;
      end
      rotate_expected = first + 2'd1;
      rotate_known    = 1'b1;
      for (int p = 0; p < 4; p++) position[p] = (p - int'(first) + 4) % 4;

      // Expected pops
      for (int p = 0; p < 4; p++) candidate[p] = valid[p] & !(reader_wins & read_hit[p]);
      for (int p = 0; p < 4; p++) begin
        bit outranked;
        outranked = 1'b0;
        for (int j = 0; j < 4; j++) begin
          if (j != p && candidate[j] && bank[j][1:0] == bank[p][1:0] &&
              ((urgent[j] && !urgent[p]) || (urgent[j] == urgent[p] && position[j] < position[p]))) begin
            outranked = 1'b1;
          end
        end
        expected_pop[p] = candidate[p] & !outranked;
        if (valid[p]) pop_checks++;
      end
      if (probe_pop !== expected_pop) begin
        if (pop_errors < 10) begin
          $display("BENCH ERROR cycle %0d: write pops %b, expected %b (heads %b, urgent %b, reader %0d, order from %0d)",
                   cycle, probe_pop, expected_pop, valid, urgent, reader_wins, first);
        end
        pop_errors++;
        errors++;
      end
    end
  end

  // Prefetch refills, with the ports classed from the model: inside a frame
  // that may still take a page, between frames, or inside a frame that has
  // taken two pages. An empty register of the first class must be valid in
  // the next cycle. Ports between frames share the free pages left once the
  // frames in progress have theirs and the other prefetched pages are set
  // aside, and ports that may take no more the free pages above the reserve.
  // A returned page reaches the free count a cycle late, so the refills that
  // must come are judged without it and those that may come with it.
  int          refill_wait [4] = '{0, 0, 0, 0};
  int          refill_wait_max = 0;
  int          all_empty_cycles = 0;
  bit          refill_known = 1'b0;
  logic [31:0] bitmap_before;
  bit          refill_due = 1'b0;
  logic [3:0]  refill_empty;
  int          refill_class [4];
  int          refill_need [4];
  int          refill_must [3];
  int          refill_may [3];
  int          refill_free;
  int          refill_kept [3];
  int          refill_count [3];
  int          refill_checks [3] = '{0, 0, 0};
  int          refill_withheld [3] = '{0, 0, 0};
  int          refill_errors = 0;

  task automatic clear_refill();
    refill_known = 1'b0;
    refill_due   = 1'b0;
    foreach (refill_wait[p]) refill_wait[p] = 0;
  endtask

  function automatic int count_min(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int count_above(int a, int b);
    return (a > b) ? a - b : 0;
  endfunction

  task automatic check_refill();
    int bitmap_pages;
    int free_all;
    int free_counted;
    int returned;
    int empty_number [3];
    int refilled [3];
    int frame_reserve;
    int reserve;

    // Refills of the cycle judged at the last edge
    if (refill_due) begin
      refilled = '{0, 0, 0};
      for (int p = 0; p < 4; p++) begin
        if (refill_empty[p] && probe_prefetch_valid[p]) refilled[refill_class[p]]++;
      end
      for (int p = 0; p < 4; p++) begin
        if (refill_empty[p] && refill_class[p] == 0 && !probe_prefetch_valid[p]) begin
          if (refill_errors < 10) begin
            $display("BENCH ERROR cycle %0d: prefetch register not refilled, port %0d inside a frame that may take %0d more pages, %0d pages in the bitmap",
                     cycle - 1, p, refill_need[p], $countones(bitmap_before));
          end
          refill_errors++;
          errors++;
        end
      end
      for (int c = 1; c < 3; c++) begin
        if (refilled[c] < refill_must[c] || refilled[c] > refill_may[c]) begin
          if (refill_errors < 10) begin
            $display("BENCH ERROR cycle %0d: prefetch register %s, %0d of the empty registers of ports %s refilled against %0d to %0d, %0d pages free and %0d kept",
                     cycle - 1, (refilled[c] < refill_must[c]) ? "not refilled" : "refilled beyond the free pages",
                     refilled[c], (c == 1) ? "between frames" : "that may take no more", refill_must[c],
                     refill_may[c], refill_free, refill_kept[c]);
          end
          refill_errors++;
          errors++;
        end
        refill_withheld[c] += count_above(refill_count[c], refilled[c]);
      end
    end

    // Longest wait of a register
    if (probe_prefetch_valid == 4'd0) all_empty_cycles++;
    for (int p = 0; p < 4; p++) begin
      refill_wait[p] = probe_prefetch_valid[p] ? 0 : refill_wait[p] + 1;
      if (refill_wait[p] > refill_wait_max) refill_wait_max = refill_wait[p];
    end

    // Classes and counts of this cycle
    refill_due   = refill_known;
    refill_empty = ~probe_prefetch_valid;
    empty_number = '{0, 0, 0};
    frame_reserve = 0;
    reserve       = 0;
    for (int p = 0; p < 4; p++) begin
      frame_c f;
      f = port_frame[p];
      if (f == null || f.ended) begin
        refill_class[p] = 1;
        refill_need[p]  = 2;
      end else begin
        refill_need[p]  = 2 - f.taken;
        refill_class[p] = (refill_need[p] == 0) ? 2 : 0;
      end
      if (refill_empty[p]) empty_number[refill_class[p]]++;
      if (refill_class[p] == 0) frame_reserve += refill_need[p];
      else frame_reserve += int'(probe_prefetch_valid[p]);
      if (refill_class[p] == 2) reserve += int'(probe_prefetch_valid[p]);
      else reserve += refill_need[p];
    end
    bitmap_pages = $countones(probe_bitmap);
    returned     = refill_known ? $countones(probe_bitmap & ~bitmap_before) : 0;
    free_all     = bitmap_pages + $countones(probe_prefetch_valid);
    free_counted = free_all - returned;
    refill_free    = free_counted;
    refill_kept[1] = frame_reserve;
    refill_kept[2] = reserve;
    refill_must[0] = empty_number[0];
    refill_may[0]  = empty_number[0];
    refill_must[1] = count_min(empty_number[1], count_min(count_above(free_counted, frame_reserve),
                                                          count_above(bitmap_pages, empty_number[0])));
    refill_may[1]  = count_min(empty_number[1], count_above(free_all, frame_reserve));
    refill_must[2] = count_min(empty_number[2], count_min(count_above(free_counted, reserve),
                                                          count_above(bitmap_pages, empty_number[0] + empty_number[1])));
    refill_may[2]  = count_min(empty_number[2], count_above(free_all, reserve));
    for (int c = 0; c < 3; c++) refill_checks[c] += empty_number[c];
    refill_count  = empty_number;
    bitmap_before = probe_bitmap;
    refill_known  = 1'b1;
  endtask

  // ===========================================================================
  // Output checker
  // ===========================================================================

  byte unsigned received [$];
  int     datagrams_received = 0;
  int     frames_received = 0;
  longint bytes_out = 0;
  int     stat_datagrams = 0;
  int     stat_frames = 0;
  int     stat_drops = 0;
  int     field_drops = 0;
  int     ready_percent = 100;
  longint stall_from = -1;
  longint stall_to = -1;
  int     beat_dest;

  task automatic check_output();
    if (stat_m_datagram) begin
      stat_datagrams++;
      stat_frames += int'(stat_m_frames);
    end
    for (int p = 0; p < 4; p++) begin
      if (stat_no_page[p]) begin
        stat_drops++;
        if (last_start[p] != null) begin
          last_start[p].dropped = 1'b1;
          // A frame of one beat has ended by the time its start is refused
          if (last_start[p].last_edge >= 0 && start_pending[p] != last_start[p]) begin
            frame_c g;
            bit     fields_held;
            g = start_before[p];
            fields_held = g != null && !frame_bad(g) && (g.described_edge < 0 ||
                                                         g.described_edge > last_start[p].last_edge);
            $display("BENCH NOTE cycle %0d: frame %0d of port %0d (%0d bytes) dropped at its end, %s",
                     cycle, last_start[p].id, p, last_start[p].len,
                     fields_held ? $sformatf("the descriptor of frame %0d (%0d bytes) not yet taken", g.id, g.len) :
                                   "the fields of the frame before free");
            if (fields_held) field_drops++;
            last_start[p].end_dropped = 1'b1;
            end_drops++;
            settle_bad(last_start[p]);
          end
        end
      end
    end
    if (m_axis_tvalid && m_axis_tready) begin
      int n;
      n = 0;
      while (n < 64 && m_axis_tkeep[n]) n++;
      for (int j = n; j < 64; j++) begin
        if (m_axis_tkeep[j]) begin
          $display("BENCH ERROR tkeep not contiguous: %h", m_axis_tkeep);
          errors++;
          break;
        end
      end
      if (n == 0 || (!m_axis_tlast && n != 64)) begin
        $display("BENCH ERROR tkeep %h on a beat with tlast %0d", m_axis_tkeep, m_axis_tlast);
        errors++;
      end
      if (received.size() == 0) beat_dest = int'(m_axis_tdest);
      else if (int'(m_axis_tdest) != beat_dest) begin
        $display("BENCH ERROR tdest changed inside a datagram");
        errors++;
      end
      for (int j = 0; j < n; j++) received.push_back(m_axis_tdata[8*j +: 8]);
      bytes_out += n;
      if (m_axis_tlast) begin
        compare_datagram();
        received.delete();
      end
    end
  endtask

  task automatic compare_datagram();
    byte unsigned d [$];
    int port;
    int mismatch;
    if (expected.size() == 0) begin
      $display("BENCH ERROR datagram of %0d bytes with none expected", received.size());
      errors++;
      return;
    end
    d    = expected.pop_front();
    port = expected_port.pop_front();
    frames_received += expected_frames.pop_front();
    datagrams_received++;
    mismatch = -1;
    if (d.size() != received.size()) begin
      $display("BENCH ERROR datagram %0d is %0d bytes, expected %0d", datagrams_received, received.size(), d.size());
      errors++;
    end else begin
      foreach (d[i]) begin
        if (d[i] != received[i] && mismatch < 0) mismatch = i;
      end
      if (mismatch >= 0) begin
        $display("BENCH ERROR datagram %0d byte %0d is %02x, expected %02x", datagrams_received, mismatch,
                 received[mismatch], d[mismatch]);
        errors++;
      end
    end
    if (port != beat_dest) begin
      $display("BENCH ERROR datagram %0d on tdest %0d, expected %0d", datagrams_received, beat_dest, port);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tready <= 1'b0;
    end else if (cycle >= stall_from && cycle < stall_to) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // ===========================================================================
  // Bench sequencing
  // ===========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      check_output();
      check_store();
      check_release();
      check_records();
      take_descriptor();
      drive_queue();
      drive_links();
      drive_ports();
    end
  end

  // ===========================================================================
  // Measurements
  // ===========================================================================

  longint busy_cycles = 0;
  longint read_grants = 0;
  bit     measuring = 1'b0;
  int     queue_peak = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (int'(probe_queue_count[p]) > queue_peak) queue_peak = int'(probe_queue_count[p]);
    end
    if (measuring && probe_read_request) begin
      busy_cycles++;
      if (probe_read_grant) read_grants++;
    end
  end

  task automatic report_reader(bit required);
    real words;
    words = (busy_cycles == 0) ? 0.0 : 2.0 * real'(read_grants) / real'(busy_cycles);
    $display("FIGURE reader_words_per_busy_cycle %0.3f", words);
    $display("FIGURE busy_cycles %0d", busy_cycles);
    if (required && words < 1.69) begin
      $display("BENCH ERROR reader moved %0.3f words per busy cycle, below 1.69", words);
      errors++;
    end
  endtask

  // ===========================================================================
  // Test tasks
  // ===========================================================================

  bit [31:0] flow_seq [64];

  task automatic queue_tcp(int port, int flow, int pay_len, bit ts);
    frame_c f;
    f = make_tcp(port, flow, pay_len, ts, flow_seq[flow], $urandom, 16'($urandom), $urandom_range(0, 3) == 0);
    flow_seq[flow] += 32'(pay_len);
    port_queue[port].push_back(f);
  endtask

  function automatic frame_c tcp_now(int port, int flow, int pay_len);
    frame_c f;
    f = make_tcp(port, flow, pay_len, 1'b0, flow_seq[flow], $urandom, 16'($urandom), 1'b0);
    flow_seq[flow] += 32'(pay_len);
    return f;
  endfunction

  // In-sequence TCP frame of len bytes, ACK only and without options
  function automatic frame_c tcp_plain(int port, int flow, int len);
    return tcp_now(port, flow, (len < 61) ? $urandom_range(1, 6) : len - 54);
  endfunction

  // Pages and records held by the model must be exactly those that the
  // store reports once nothing moves
  task automatic check_quiet(string where);
    int held;
    int idle;
    held = held_pages();
    idle = idle_port_pages();
    if (int'(probe_free_number) != 32 - held || int'(pages_free) != 32 - held + idle) begin
      $display("BENCH ERROR %s: %0d pages free and %0d in the pool, the model holds %0d (%0d not yet written, %0d idle port pages)",
               where, pages_free, probe_free_number, held, owed_unknown, idle);
      errors++;
    end
    if (int'(records_free) != 256 - records_owned || records_owned != held_records()) begin
      $display("BENCH ERROR %s: %0d records free, %0d owned, %0d held by the bench", where, records_free,
               records_owned, held_records());
      errors++;
    end
    if (int'(records_returning) != 0 || walker_order.size() != 0) begin
      $display("BENCH ERROR %s: %0d records returning, %0d queued", where, records_returning, walker_order.size());
      errors++;
    end
  endtask

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    while (quiet < 200 && limit > 0) begin
      @(posedge clk);
      limit--;
      if (ports_idle() && flush_list.size() == 0 && link_list.size() == 0 && queue_push == 2'b00 &&
          desc_valid == 4'd0 && !m_axis_tvalid && records_returning == 9'd0) quiet++;
      else quiet = 0;
      if (quiet == 100 && chain.size() != 0) begin
        flush_chain();
        quiet = 0;
      end
    end
    if (limit == 0) begin
      $display("BENCH ERROR time-out waiting for the page store to drain");
      errors++;
    end else begin
      check_quiet("drained");
    end
  endtask

  task automatic finish_checks(bit allow_drops);
    int bad;
    bad = 0;
    foreach (sent[i]) begin
      if ((sent[i].err || !sent[i].csum_ok) && !sent[i].dropped) bad++;
    end
    if (expected.size() != 0) begin
      $display("BENCH ERROR %0d datagrams never sent", expected.size());
      errors++;
    end
    if (releases_checked != descriptors_taken) begin
      $display("BENCH ERROR %0d descriptors taken, %0d releases checked", descriptors_taken, releases_checked);
      errors++;
    end
    if (stat_datagrams != datagrams_received || stat_frames != frames_received) begin
      $display("BENCH ERROR statistics %0d datagrams %0d frames, bench saw %0d and %0d",
               stat_datagrams, stat_frames, datagrams_received, frames_received);
      errors++;
    end
    if (!allow_drops && stat_drops != 0) begin
      $display("BENCH ERROR %0d frames dropped for want of a page or record", stat_drops);
      errors++;
    end
    if (!allow_drops && end_drops != 0) begin
      $display("BENCH ERROR %0d frames dropped at their end", end_drops);
      errors++;
    end
    if (frames_received + stat_drops + bad != sent.size()) begin
      $display("BENCH ERROR %0d frames sent, %0d delivered, %0d dropped, %0d bad",
               sent.size(), frames_received, stat_drops, bad);
      errors++;
    end
    $display("FIGURE datagrams %0d", datagrams_received);
    $display("FIGURE frames %0d", frames_received);
    $display("FIGURE drops %0d", stat_drops);
    $display("FIGURE end_drops %0d fields held %0d", end_drops, field_drops);
    $display("FIGURE write_queue_peak %0d", queue_peak);
    $display("FIGURE placement_checks %0d", placement_checks);
    $display("FIGURE bank_words_checked %0d", words_checked);
    $display("FIGURE pages_learned %0d", pages_learned);
    $display("FIGURE three_page_frames %0d", three_page_frames);
    $display("FIGURE crossings %0d with no prefetched page %0d", crossings, crossings_empty);
    $display("FIGURE releases_checked %0d", releases_checked);
    $display("FIGURE release_delay_max %0d", release_delay_max);
    $display("FIGURE start_checks %0d", start_checks);
    $display("FIGURE starts_refused_pages %0d records %0d prefetch %0d descriptors %0d", refused_pages,
             refused_records, refused_prefetch, refused_descriptors);
    $display("FIGURE starts_at_page_reserve %0d", starts_at_reserve);
    $display("FIGURE free_bound_checks %0d tight %0d", bound_checks, bound_tight);
    $display("FIGURE pages_free_low %0d", pages_low);
    $display("FIGURE records_free_low %0d", records_low);
    $display("FIGURE record_checks %0d walker_takes %0d", record_checks, walker_takes);
    $display("FIGURE pushes merged %0d unmerged_chains %0d double %0d", merged_pushes, unmerged_chains,
             double_pushes);
    $display("FIGURE patch_room_low_cycles %0d", patch_low_cycles);
    $display("FIGURE write_pop_checks %0d errors %0d", pop_checks, pop_errors);
    $display("FIGURE refill_wait_max %0d", refill_wait_max);
    $display("FIGURE refill_checks inside %0d between %0d full %0d", refill_checks[0], refill_checks[1],
             refill_checks[2]);
    $display("FIGURE refills_withheld between %0d full %0d", refill_withheld[1], refill_withheld[2]);
    if (frames_received != 0 && words_checked == 0) begin
      $display("BENCH ERROR no stored word was checked in the banks");
      errors++;
    end
  endtask

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      $display("BENCH ERROR %s", what);
      errors++;
    end
  endtask

  task automatic wait_cycles_until_held(int count, int limit);
    while (held_frames.size() < count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    expect_true(limit > 0, $sformatf("%0d of %0d frames held", held_frames.size(), count));
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Core reset from any state. Beats presented while the reset is asserted
  // must be ignored, and the bench forgets every frame in flight.
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_queue[p].delete();
      accepted[p].delete();
      current[p]       = null;
      last_start[p]    = null;
      start_before[p]  = null;
      release_noted[p] = 1'b0;
      release_frame[p] = null;
    end
    sent.delete();
    expected.delete();
    expected_port.delete();
    expected_frames.delete();
    flush_list.delete();
    link_list.delete();
    chain.delete();
    received.delete();
    held_frames.delete();
    clear_store_model();
    records_pushed     = 0;
    descriptors_taken  = 0;
    releases_checked   = 0;
    datagrams_received = 0;
    frames_received    = 0;
    stat_datagrams     = 0;
    stat_frames        = 0;
    stat_drops         = 0;
    end_drops          = 0;
    field_drops        = 0;
    queue_push         = 2'b00;
    flush_records      = '0;
    link_valid         = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      rxs_valid = 4'hf;
      rxs_first = 4'(cycle);
      rxs_last  = 4'(cycle >> 1);
      rxs_data  = {16{$urandom}};
      if (m_axis_tvalid !== 1'b0 || desc_valid !== 4'd0) begin
        $display("BENCH ERROR output valid during core reset");
        errors++;
      end
    end
    rxs_valid = 4'd0;
    rxs_first = 4'd0;
    rxs_last  = 4'd0;
  endtask

  // Release the reset with a frame start on every port in the first cycle
  task automatic release_with_frames();
    for (int p = 0; p < 4; p++) begin
      frame_c f;
      f = make_tcp(p, 8 + p, $urandom_range(1, 1460), 1'b0, flow_seq[8 + p], $urandom, 16'd500, 1'b0);
      flow_seq[8 + p] += 32'(f.pay_len);
      current[p] = f;
      column[p]  = 1;
      beats[p]   = (f.len - 8 + 15) / 16;
      columns[p] = (8 + f.len + 9 + 15) / 16;
      phase[p]   = 32 - rate_num;
      f.stored_beats = beats[p];
    end
    @(negedge clk);
    rst_n = 1'b1;
    drive_ports();
  endtask

  // Start one frame on each given port in the same cycle
  task automatic start_together(frame_c frames [4]);
    int limit;
    limit = 4000;
    while ((current[0] != null || current[1] != null || current[2] != null || current[3] != null) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      phase[p] = phase[0];
      if (frames[p] != null) place_frame(p, frames[p], 1);
    end
  endtask

  task automatic wait_ended(frame_c f, int limit);
    while (!(f.ended || f.start_dropped) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (4) @(posedge clk);
    expect_true(limit > 0, $sformatf("frame %0d never ended", f.id));
  endtask

  // Plan of a port's pointer for frames queued now, as the placement rule
  // will place them when none is refused
  int plan_pointer [4];
  bit plan_page [4];

  function automatic int plan_frame(int p, int len);
    int start;
    int words;
    int span;
    words = words_of(len);
    start = (plan_pointer[p] + 1) & ~1;
    if (!plan_page[p] || start >= 64) start = 0;
    span = (start + words - 1) / 64 + 1;
    plan_pointer[p] = start + words - 64 * (span - 1);
    plan_page[p]    = 1'b1;
    return start;
  endfunction

  function automatic void plan_from_model();
    for (int p = 0; p < 4; p++) begin
      plan_pointer[p] = port_pointer[p];
      plan_page[p]    = port_take[p] != null;
    end
  endfunction

  // Queue an other-EtherType frame of len bytes on port p and return the
  // word in the page at which it will start
  function automatic int queue_other(int p, int len);
    port_queue[p].push_back(make_other(p, len));
    return plan_frame(p, len);
  endfunction

  // Queue a frame that brings the port's pointer to the given start word,
  // after one that fills the page when the pointer is past it
  function automatic void queue_filler(int p, int target);
    int start;
    start = (plan_pointer[p] + 1) & ~1;
    if (!plan_page[p] || start >= 64) start = 0;
    if (target < start) begin
      void'(queue_other(p, len_of(64 - start)));
      start = 0;
    end
    if (target > start) void'(queue_other(p, len_of(target - start)));
  endfunction

  // Held frames of one port, oldest first
  function automatic frame_c take_held(int p);
    foreach (held_frames[i]) begin
      if (held_frames[i].port == p) begin
        frame_c f;
        f = held_frames[i];
        held_frames.delete(i);
        return f;
      end
    end
    $display("BENCH ERROR no frame held for port %0d", p);
    errors++;
    return null;
  endfunction

  // A chain of held frames of one port, linked one a cycle
  function automatic flush_c held_chain(int p, int length);
    flush_c fl;
    fl = new();
    for (int i = 0; i < length; i++) begin
      frame_c f;
      f = take_held(p);
      if (f == null) return fl;
      if (fl.frames.size() != 0) link_list.push_back('{fl.frames[$].record, f.record});
      fl.frames.push_back(f);
    end
    return fl;
  endfunction

  function automatic flush_c held_alone(int p);
    flush_c fl;
    fl = new();
    begin
      frame_c f;
      f = take_held(p);
      if (f != null) fl.frames.push_back(f);
    end
    return fl;
  endfunction

  // Pages in the pool, and pages_free, which also counts the ports' pages
  // that hold no frame
  task automatic wait_pages(int pool, int free, int limit, string where);
    while (int'(probe_free_number) != pool && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);
    expect_true(int'(probe_free_number) == pool && int'(pages_free) == free,
                $sformatf("%s: %0d pages in the pool and %0d free, expected %0d and %0d", where, probe_free_number,
                          pages_free, pool, free));
    check_quiet(where);
  endtask

  task automatic wait_records(int free, int limit, string where);
    while (int'(records_free) != free && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);
    expect_true(int'(records_free) == free, $sformatf("%s: %0d records free, expected %0d", where, records_free,
                                                      free));
  endtask

  task automatic wait_pushed(int limit);
    while ((flush_list.size() != 0 || link_list.size() != 0) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (3) @(posedge clk);
    expect_true(limit > 0, "datagrams never pushed");
  endtask

  // Queue patterns of the linked queue, all of held frames
  task automatic queue_patterns(int p);
    flush_c fl;

    // Frames alone, one and two in a cycle
    flush_list.push_back(held_alone(p));
    flush_list.push_back(held_alone(p));
    fl = held_alone(p);
    fl.together = 1'b1;
    flush_list.push_back(fl);
    flush_list.push_back(held_alone(p));

    // Chains alone, with a frame alone, merged and not
    flush_list.push_back(held_chain(p, 3));
    fl = held_chain(p, 2);
    fl.together = 1'b1;
    flush_list.push_back(fl);
    flush_list.push_back(held_alone(p));
    fl = held_chain(p, 3);
    fl.together = 1'b1;
    fl.unmerged = 1'b1;
    flush_list.push_back(fl);
    flush_list.push_back(held_alone(p));

    // Frame alone then a chain, and chains back to back
    flush_list.push_back(held_alone(p));
    flush_list.push_back(held_chain(p, 2));
    flush_list.push_back(held_chain(p, 2));
    fl = held_chain(p, 2);
    fl.together = 1'b1;
    flush_list.push_back(fl);
    flush_list.push_back(held_alone(p));
    fl = held_chain(p, 2);
    fl.together = 1'b1;
    flush_list.push_back(fl);
    flush_list.push_back(held_alone(p));
  endtask

  int pattern_frames = 26;
  int held_rounds    = 8;
  int held_extra     = 2000;
  int held_ready     = 2000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "single";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rxs_valid          = '0;
    rxs_data           = '0;
    rxs_first          = '0;
    rxs_last           = '0;
    rxs_err            = '0;
    rxs_csum_ok        = '0;
    rxs_tcp            = '0;
    rxs_mergeable      = '0;
    rxs_saddr          = '0;
    rxs_daddr          = '0;
    rxs_sport          = '0;
    rxs_dport          = '0;
    rxs_seq            = '0;
    rxs_ack            = '0;
    rxs_window         = '0;
    rxs_tcp_flags      = '0;
    rxs_pay_offset     = '0;
    rxs_pay_len        = '0;
    rxs_pay_sum        = '0;
    rxs_net_len        = '0;
    rxs_len            = '0;
    link_valid         = 1'b0;
    link_prev          = '0;
    link_next          = '0;
    queue_push         = 2'b00;
    queue_first_head   = '0;
    queue_first_tail   = '0;
    queue_first_merged = 1'b0;
    queue_second_head  = '0;
    queue_pay_len      = '0;
    queue_pay_sum      = '0;
    queue_ack          = '0;
    queue_window       = '0;
    queue_psh          = 1'b0;
    flush_records      = '0;
    foreach (flow_seq[i]) flow_seq[i] = $urandom;
    for (int p = 0; p < 4; p++) begin
      current[p] = null;
      phase[p]   = $urandom_range(0, 31);
    end
    clear_store_model();

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    case (test_name)
      // Mixed sizes and kinds at a relaxed rate, every frame alone
      "single": begin
        ready_percent = 70;
        rate_num = 12;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 40; i++) begin
            int kind;
            kind = $urandom_range(0, 9);
            if (kind < 5) queue_tcp(p, 16 + p, $urandom_range(1, 1460), $urandom_range(0, 1));
            else if (kind < 7) port_queue[p].push_back(make_other(p, $urandom_range(60, 4096)));
            else if (kind < 8) queue_tcp(p, 16 + p, 6, 1'b0);
            else if (kind < 9) begin
              frame_c f;
              f = make_other(p, $urandom_range(60, 3000));
              f.err = 1'b1;
              port_queue[p].push_back(f);
            end else begin
              frame_c f;
              f = make_tcp(p, 20 + p, $urandom_range(1, 1460), 1'b0, flow_seq[20 + p], $urandom, 16'd100, 1'b0);
              f.csum_ok = 1'b0;
              port_queue[p].push_back(f);
            end
          end
        end
        wait_idle(400000);
        finish_checks(1'b0);
      end

      // One flow merged in chains on port 0, the other ports alone
      "merge": begin
        ready_percent = 80;
        rate_num = 20;
        merge_flow = 5;
        chain_target = 2;
        for (int i = 0; i < 120; i++) begin
          queue_tcp(0, 5, (i % 7 == 0) ? $urandom_range(1, 9) : $urandom_range(1, 1460), 1'b1);
        end
        for (int p = 1; p < 4; p++) begin
          for (int i = 0; i < 30; i++) queue_tcp(p, 8 + p, $urandom_range(1, 1460), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b0);
      end

      // Chains without options, up to the 16 KB flush
      "merge_large": begin
        rate_num = 25;
        merge_flow = 6;
        chain_target = 24;
        for (int i = 0; i < 80; i++) queue_tcp(1, 6, 1460, 1'b0);
        wait_idle(400000);
        finish_checks(1'b0);
      end

      // Chains of one to three frames
      "merge_one": begin
        ready_percent = 80;
        rate_num = 20;
        merge_flow = 5;
        chain_target = 1;
        chain_low = 1;
        chain_span = 2;
        for (int i = 0; i < 60; i++) queue_tcp(0, 5, $urandom_range(1, 1460), i % 2 == 0);
        for (int p = 1; p < 4; p++) begin
          for (int i = 0; i < 20; i++) queue_tcp(p, 8 + p, $urandom_range(1, 1460), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b0);
      end

      // 1514-byte frames on every port at line rate
      "line1514": begin
        measuring = 1'b1;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 60; i++) queue_tcp(p, 30 + p, 1460, 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b0);
        report_reader(1'b1);
      end

      // 65 to 72-byte frames on every port at line rate
      "line65": begin
        measuring = 1'b1;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 400; i++) queue_tcp(p, 40 + p, $urandom_range(11, 18), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b0);
        report_reader(1'b1);
      end

      // Minimum frames on every port at line rate
      "line60": begin
        measuring = 1'b1;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 400; i++) queue_tcp(p, 44 + p, $urandom_range(1, 6), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b0);
        report_reader(1'b0);
      end

      // 1514-byte frames with m_axis held for 1 us, so that the reader then
      // runs at full rate against four writers
      "stall1514": begin
        measuring = 1'b1;
        stall_from = cycle + 2000;
        stall_to   = cycle + 3000;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 80; i++) queue_tcp(p, 52 + p, 1460, 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b1);
        report_reader(1'b1);
      end

      // Two and three-page frames next to minimum frames under a 1 us hold
      "stall_mixed": begin
        measuring = 1'b1;
        stall_from = cycle + 1000;
        stall_to   = cycle + 2000;
        for (int i = 0; i < 40; i++) begin
          port_queue[0].push_back(make_other(0, $urandom_range(2100, 4096)));
          port_queue[1].push_back(make_other(1, $urandom_range(2100, 4096)));
        end
        for (int i = 0; i < 900; i++) queue_tcp(2, 60, $urandom_range(1, 6), 1'b0);
        for (int i = 0; i < 90; i++) begin
          queue_tcp(3, 61, 1460, 1'b0);
          if (i % 9 == 0) begin
            frame_c f;
            f = make_other(3, $urandom_range(60, 4096));
            f.err = 1'b1;
            port_queue[3].push_back(f);
          end
        end
        wait_idle(400000);
        finish_checks(1'b1);
        report_reader(1'b1);
        expect_true(three_page_frames != 0, "no frame touched three pages");
      end

      // Minimum frames with m_axis held for 1 us, which runs out of records
      "stall": begin
        stall_from = cycle + 500;
        stall_to   = cycle + 1500;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 600; i++) queue_tcp(p, 48 + p, $urandom_range(1, 6), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b1);
        expect_true(stat_drops != 0 && refused_records != 0,
                    $sformatf("%0d frames dropped and %0d starts refused for records while m_axis was held",
                              stat_drops, refused_records));
      end

      // Core reset in mid-traffic, three times, each released with a frame
      // starting on every port in the first cycle
      "reset": begin
        ready_percent = 90;
        merge_flow = 5;
        chain_target = 3;
        for (int trial = 0; trial < 3; trial++) begin
          for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 12; i++) queue_tcp(p, (p == 0) ? 5 : 16 + p, $urandom_range(1, 1460), 1'b0);
          end
          repeat ($urandom_range(300, 900)) @(posedge clk);
          core_reset(40);
          release_with_frames();
        end
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 12; i++) queue_tcp(p, (p == 0) ? 5 : 16 + p, $urandom_range(1, 1460), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b0);
        expect_true(datagrams_received >= 20, $sformatf("only %0d datagrams after the last reset",
                                                        datagrams_received));
      end

      // Frames cut by rxs_err at any beat, before and after each crossing
      "err_cut": begin
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 30; i++) begin
            frame_c f;
            case (i % 3)
              0: queue_tcp(p, 16 + p, $urandom_range(1, 1460), 1'b0);
              1: port_queue[p].push_back(make_other(p, $urandom_range(60, 4096)));
              default: begin
                f = make_other(p, $urandom_range(2200, 4096));
                f.err      = 1'b1;
                f.cut_beat = (i % 4 == 2) ? 0 : $urandom_range(1, (f.len - 8 + 15) / 16 - 2);
                port_queue[p].push_back(f);
              end
            endcase
          end
        end
        wait_idle(400000);
        finish_checks(1'b0);
      end

      // Short frames at line rate under a busy reader
      "desc_order": begin
        ready_percent = 60;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 300; i++) queue_tcp(p, 44 + p, $urandom_range(1, 200), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b1);
      end

      // Minimum frames on four ports at line rate fill every page with 32
      "share_pages": begin
        int full;
        int partial;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 400; i++) queue_tcp(p, 44 + p, $urandom_range(1, 6), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b0);
        full    = 0;
        partial = 0;
        foreach (takes[i]) begin
          if (takes[i] == port_take[takes[i].port]) continue;
          if (takes[i].frames == 32) full++;
          else partial++;
        end
        $display("FIGURE pages_with_32_frames %0d other %0d", full, partial);
        expect_true(partial == 0 && full >= 4 * 400 / 32 - 4,
                    $sformatf("%0d pages with 32 frames and %0d with fewer", full, partial));
      end

      // Frames that start at pair 31, 30, 15, 1 and 0 of a page, with
      // lengths up to 4,096 bytes, on every port at once
      "cross_odd": begin
        int     targets [6] = '{62, 60, 30, 2, 0, 62};
        int     lengths [6] = '{4096, 4095, 4064, 2057, 4096, 3000};
        frame_c frames [$];
        int     starts [$];
        int     misses;
        plan_from_model();
        for (int trial = 0; trial < 12; trial++) begin
          for (int p = 0; p < 4; p++) begin
            int choice;
            choice = (trial + p) % 6;
            queue_filler(p, targets[choice]);
            starts.push_back(queue_other(p, lengths[choice]));
            frames.push_back(port_queue[p][$]);
          end
        end
        wait_idle(400000);
        finish_checks(1'b0);
        misses = 0;
        foreach (frames[i]) if (frames[i].start_word != starts[i]) misses++;
        expect_true(misses == 0, $sformatf("%0d frames started away from their planned word", misses));
        expect_true(three_page_frames >= 24, $sformatf("%0d frames touched three pages", three_page_frames));
      end

      // A page comes back only once every frame in it is read and its port
      // has moved on. Each step is checked against a count worked out by
      // hand and against the model.
      "page_return": begin
        frame_c first_frames [$];
        frame_c long_frame;
        frame_c kept;
        hold_all = 1'b1;

        // 32 minimum frames fill one page of port 0
        for (int i = 0; i < 32; i++) queue_tcp(0, 40, 6, 1'b0);
        wait_cycles_until_held(32, 4000);
        wait_pages(31, 31, 400, "32 frames in one page");
        for (int i = 31; i >= 1; i--) flush_held(held_frames[i]);
        wait_pushed(400);
        wait_pages(31, 31, 2000, "one frame of the page unread");
        flush_held(held_frames[0]);
        wait_pushed(400);
        wait_pages(31, 32, 2000, "page read, port still on it");

        // The next frame moves port 0 to a new page
        queue_tcp(0, 40, 6, 1'b0);
        wait_cycles_until_held(1, 400);
        wait_pages(31, 31, 400, "port 0 moved on");
        kept = held_frames[0];

        // A 3,000-byte frame of port 1 crosses into its second page
        port_queue[1].push_back(make_other(1, 3000));
        wait_cycles_until_held(2, 400);
        wait_pages(29, 29, 400, "two-page frame held");
        flush_held(held_frames[1]);
        wait_pushed(400);
        wait_pages(30, 31, 2000, "two-page frame read");

        // Ten frames of port 2, read in any order but the first
        for (int i = 0; i < 10; i++) queue_tcp(2, 42, 6, 1'b0);
        wait_cycles_until_held(11, 1000);
        wait_pages(29, 30, 400, "ten frames in one page");
        for (int i = 0; i < 10; i++) first_frames.push_back(held_frames[1 + i]);
        for (int i = 9; i >= 1; i--) flush_held(first_frames[i]);
        wait_pushed(400);
        wait_pages(29, 30, 2000, "first frame unread");

        // A 2,100-byte frame starts in that page and crosses
        port_queue[2].push_back(make_other(2, 2100));
        wait_cycles_until_held(3, 400);
        long_frame = held_frames[2];
        wait_pages(28, 29, 400, "crossing frame held");
        flush_held(first_frames[0]);
        wait_pushed(400);
        wait_pages(28, 29, 2000, "page still held by the crossing frame");
        flush_held(long_frame);
        wait_pushed(400);
        wait_pages(29, 31, 2000, "crossing frame read");

        // Port 0's kept frame read, its page still the port's own
        flush_held(kept);
        wait_pushed(400);
        wait_pages(29, 32, 2000, "kept frame read");
        hold_all = 1'b0;
        wait_idle(40000);
        finish_checks(1'b0);
      end

      // Bad frames give back their pages and leave no record
      "discard": begin
        for (int i = 0; i < 40; i++) begin
          frame_c f;
          f = tcp_now(0, 40, 6);
          if (i % 2 == 0) f.err = 1'b1;
          else f.csum_ok = 1'b0;
          port_queue[0].push_back(f);
        end
        wait_idle(40000);
        expect_true(int'(probe_free_number) == 31 && int'(pages_free) == 32 && int'(records_free) == 256 &&
                    datagrams_received == 0,
                    $sformatf("40 bad frames: %0d pages in the pool, %0d free, %0d records free, %0d datagrams",
                              probe_free_number, pages_free, records_free, datagrams_received));

        // A bad 4,096-byte frame at pair 31 behind a good frame
        plan_from_model();
        queue_filler(1, 62);
        void'(queue_other(1, 4096));
        port_queue[1][$].err = 1'b1;
        wait_idle(40000);
        expect_true(int'(probe_free_number) == 30 && int'(pages_free) == 32 && int'(records_free) == 256,
                    $sformatf("bad three-page frame: %0d pages in the pool, %0d free, %0d records free",
                              probe_free_number, pages_free, records_free));

        // Good and bad frames of every size sharing pages on every port
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 60; i++) begin
            frame_c f;
            if ($urandom_range(0, 1)) f = tcp_now(p, 44 + p, $urandom_range(1, 1460));
            else f = make_other(p, $urandom_range(60, 4096));
            case ($urandom_range(0, 3))
              0: f.err = 1'b1;
              1: if (f.tcp) f.csum_ok = 1'b0;
              default: ;
            endcase
            port_queue[p].push_back(f);
          end
        end
        wait_idle(400000);
        finish_checks(1'b0);
      end

      // Records held down to the reserve, then the record test at the ports
      "records": begin
        frame_c together [4];
        frame_c late [4];
        int     held;
        hold_all = 1'b1;
        held     = 0;
        for (int p = 0; p < 4; p++) begin
          int count;
          count = (p == 3) ? 61 : 62;
          for (int i = 0; i < count; i++) queue_tcp(p, 40 + p, 6, 1'b0);
          held += count;
          wait_cycles_until_held(held, 20000);
        end
        wait_records(9, 400, "247 frames held");

        // Four starts together at nine records free
        for (int p = 0; p < 4; p++) together[p] = tcp_now(p, 40 + p, 6);
        start_together(together);
        wait_cycles_until_held(251, 400);
        wait_records(5, 400, "251 frames held");
        for (int p = 0; p < 4; p++) begin
          expect_true(!together[p].dropped, $sformatf("start together on port %0d refused", p));
        end
        late[0] = tcp_now(0, 40, 6);
        port_queue[0].push_back(late[0]);
        wait_ended(late[0], 400);
        expect_true(late[0].start_dropped, "start accepted at five records free");

        // Ten records back. Port 0 starts a long frame, port 1 a short one
        // beside it at ten free and one in flight, exactly the reserve, then
        // port 2 at nine free and one in flight, and port 3 at eight free.
        for (int i = 0; i < 5; i++) flush_held(held_frames[0]);
        wait_pushed(400);
        wait_records(10, 2000, "ten records back");
        late[0] = make_other(0, 1514);
        port_queue[0].push_back(late[0]);
        repeat (20) @(posedge clk);
        late[1] = tcp_now(1, 41, 6);
        port_queue[1].push_back(late[1]);
        wait_ended(late[1], 400);
        late[2] = tcp_now(2, 42, 6);
        port_queue[2].push_back(late[2]);
        wait_ended(late[2], 400);
        wait_ended(late[0], 400);
        late[3] = tcp_now(3, 43, 6);
        port_queue[3].push_back(late[3]);
        wait_ended(late[3], 400);
        expect_true(!late[0].start_dropped && !late[1].start_dropped && late[2].start_dropped &&
                    late[3].start_dropped,
                    $sformatf("record reserve: refused %0d %0d %0d %0d, expected 0 0 1 1", late[0].start_dropped,
                              late[1].start_dropped, late[2].start_dropped, late[3].start_dropped));
        expect_true(late[0].start_records == 10 && late[0].start_in_flight == 0 &&
                    late[1].start_records == 10 && late[1].start_in_flight == 1 &&
                    late[2].start_records == 9 && late[2].start_in_flight == 1 &&
                    late[3].start_records == 8 && late[3].start_in_flight == 0,
                    $sformatf("record tests at %0d/%0d %0d/%0d %0d/%0d %0d/%0d free/in flight, expected 10/0 10/1 9/1 8/0",
                              late[0].start_records, late[0].start_in_flight, late[1].start_records,
                              late[1].start_in_flight, late[2].start_records, late[2].start_in_flight,
                              late[3].start_records, late[3].start_in_flight));
        hold_all = 1'b0;
        while (held_frames.size() != 0) flush_held(held_frames[0]);
        wait_idle(40000);
        finish_checks(1'b1);
        expect_true(stat_drops == 3, $sformatf("three starts refused, %0d counted", stat_drops));
      end

      // Frames alone and chains pushed in every order, into an empty queue
      // and then into one held back by m_axis
      "queue_order": begin
        pair_percent = 0;
        hold_all = 1'b1;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 2 * pattern_frames; i++) queue_tcp(p, 40 + p, $urandom_range(1, 200), i % 3 == 0);
        end
        wait_cycles_until_held(8 * pattern_frames, 40000);
        for (int p = 0; p < 4; p++) begin
          queue_patterns(p);
          wait_idle(40000);
        end
        stall_from = cycle;
        stall_to   = cycle + 100000;
        for (int p = 0; p < 4; p++) queue_patterns(p);
        wait_pushed(2000);
        repeat (200) @(posedge clk);
        stall_to = cycle;
        hold_all = 1'b0;
        while (held_frames.size() != 0) flush_held(held_frames[0]);
        wait_idle(40000);
        finish_checks(1'b0);
        expect_true(double_pushes >= 40 && unmerged_chains >= 8,
                    $sformatf("%0d pushes of two, %0d chains unmerged", double_pushes, unmerged_chains));
      end

      // Merged chains pushed while m_axis is held until patch_room falls.
      // Chains pushed then leave as one datagram per frame, in order.
      "queue_patch": begin
        int first_low;
        hold_all = 1'b1;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 24; i++) queue_tcp(p, 40 + p, $urandom_range(1, 30), 1'b0);
        end
        wait_cycles_until_held(96, 40000);
        stall_from = cycle;
        stall_to   = cycle + 100000;
        first_low  = -1;
        for (int i = 0; i < 48; i++) begin
          flush_list.push_back(held_chain(i % 4, 2));
          wait_pushed(400);
          if (!patch_room && first_low < 0) first_low = merged_pushes;
        end
        repeat (100) @(posedge clk);
        stall_to = cycle;
        hold_all = 1'b0;
        wait_idle(40000);
        finish_checks(1'b0);
        $display("FIGURE merged_pushes_at_first_low %0d", first_low);
        expect_true(first_low >= 15, $sformatf("patch_room low after %0d merged pushes", first_low));
        expect_true(unmerged_chains != 0, "no chain pushed unmerged");
      end

      // Records back with every read. A burst of 40 frames alone is pushed
      // with m_axis held, and records_returning counts them until read.
      "returning": begin
        hold_all = 1'b1;
        pair_percent = 100;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 10; i++) begin
            if (i % 3 == 0) port_queue[p].push_back(make_other(p, $urandom_range(60, 1200)));
            else queue_tcp(p, 40 + p, $urandom_range(1, 400), 1'b0);
          end
        end
        wait_cycles_until_held(40, 20000);
        repeat (20) @(posedge clk);
        stall_from = cycle;
        stall_to   = cycle + 100000;
        while (held_frames.size() != 0) flush_held(held_frames[0]);
        wait_pushed(400);
        expect_true(int'(records_free) + int'(records_returning) == 256,
                    $sformatf("%0d records free and %0d returning after the burst", records_free,
                              records_returning));
        expect_true(int'(records_returning) > 30, $sformatf("%0d records returning with m_axis held",
                                                            records_returning));
        stall_to = cycle;
        hold_all = 1'b0;
        wait_idle(40000);
        finish_checks(1'b0);
      end

      // Minimum frames on four ports behind a 16 KB datagram with m_axis
      // always ready, then 1,514-byte frames merged on port 0 beside
      // minimum frames on ports 1 to 3
      "line_rate_16k": begin
        merge_flow   = 7;
        chain_target = 11;
        chain_low    = 11;
        chain_span   = 0;
        for (int round = 0; round < 3; round++) begin
          int pushed;
          pushed = merged_pushes;
          for (int i = 0; i < 11; i++) queue_tcp(0, 7, 1460, 1'b0);
          while (merged_pushes == pushed) @(posedge clk);
          for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 200; i++) queue_tcp(p, 40 + p, $urandom_range(1, 6), 1'b0);
          end
          wait_idle(400000);
        end
        for (int i = 0; i < 44; i++) queue_tcp(0, 7, 1460, 1'b0);
        for (int p = 1; p < 4; p++) begin
          for (int i = 0; i < 700; i++) queue_tcp(p, 40 + p, $urandom_range(1, 6), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b0);
        expect_true(merged_pushes >= 7, $sformatf("%0d 16 KB datagrams", merged_pushes));
      end

      // 24 held frames of exactly one page leave 8 pages free, the reserve
      // of four ports between frames. A start at 8 is accepted and the next
      // at 7 refused. Then frames of 2,057 to 4,096 bytes on every port with
      // m_axis held, so that starts meet the reserve in every state, then
      // read back.
      "reserve": begin
        frame_c at_reserve;
        frame_c below;
        hold_all = 1'b1;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 6; i++) port_queue[p].push_back(make_other(p, len_of(64)));
        end
        wait_cycles_until_held(24, 20000);
        wait_pages(8, 8, 400, "24 one-page frames held");
        at_reserve = tcp_now(0, 40, 6);
        port_queue[0].push_back(at_reserve);
        wait_ended(at_reserve, 400);
        below = tcp_now(1, 41, 6);
        port_queue[1].push_back(below);
        wait_ended(below, 400);
        expect_true(!at_reserve.start_dropped && at_reserve.start_free == 8 && at_reserve.start_reserve == 8,
                    $sformatf("start at %0d pages free against %0d refused %0d, expected 8, 8 and accepted",
                              at_reserve.start_free, at_reserve.start_reserve, at_reserve.start_dropped));
        expect_true(below.start_dropped && below.start_free == 7 && below.start_reserve == 8,
                    $sformatf("start at %0d pages free against %0d refused %0d, expected 7, 8 and refused",
                              below.start_free, below.start_reserve, below.start_dropped));
        hold_all = 1'b0;
        while (held_frames.size() != 0) flush_held(held_frames[0]);
        wait_idle(40000);

        rate_num = 32;
        stall_from = cycle;
        stall_to   = cycle + 100000;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 24; i++) begin
            if (i % 2 == 1) queue_tcp(p, 40 + p, 6, 1'b0);
            else port_queue[p].push_back(make_other(p, $urandom_range(2057, 4096)));
          end
        end
        while (!ports_idle()) @(posedge clk);
        repeat (50) @(posedge clk);
        stall_to = cycle;
        wait_idle(400000);
        finish_checks(1'b1);
        expect_true(end_drops == 0, $sformatf("%0d frames dropped at their end", end_drops));
        expect_true(refused_pages > 1 && starts_at_reserve != 0,
                    $sformatf("%0d starts refused for pages and %0d accepted at the reserve", refused_pages,
                              starts_at_reserve));
      end

      // Minimum frames on ports 1 to 3 and 20% of 2,057 to 2,100-byte frames
      // on port 0, all at line rate, then the same with m_axis held for 2 us
      "refill_stress": begin
        for (int round = 0; round < 2; round++) begin
          for (int i = 0; i < 600; i++) begin
            if ($urandom_range(0, 99) < 20) port_queue[0].push_back(make_other(0, $urandom_range(2057, 2100)));
            else queue_tcp(0, 40, $urandom_range(1, 6), 1'b0);
            for (int p = 1; p < 4; p++) queue_tcp(p, 40 + p, $urandom_range(1, 6), 1'b0);
          end
          if (round == 1) begin
            stall_from = cycle + 500;
            stall_to   = cycle + 2500;
          end
          wait_idle(400000);
          if (round == 0) expect_true(stat_drops == 0, $sformatf("%0d starts refused with m_axis ready",
                                                                 stat_drops));
        end
        finish_checks(1'b1);
        expect_true(stat_drops != 0, "no start refused while m_axis was held");
        $display("FIGURE refill_all_empty_cycles %0d", all_empty_cycles);
      end

      // Rounds of TCP frames of eight flows a port at the least gap, each
      // 3,854 to 4,084 bytes with probability one half and otherwise 60 to
      // 654 bytes, sent with m_axis held and drained with m_axis ready. Then
      // rounds of random kinds on random ports, one frame in five up to
      // 4,096 bytes and a few with a lane error, with m_axis held in every
      // other round. Every frame must leave whole or be refused at its start.
      "held_crossing": begin
        int follows;
        merge_flow = 0;
        for (int round = 0; round < held_rounds; round++) begin
          stall_from = cycle;
          stall_to   = cycle + 1000000;
          for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 16; i++) begin
              int len;
              if ($urandom_range(0, 1)) len = $urandom_range(3854, 4084);
              else len = $urandom_range(60, 654);
              port_queue[p].push_back(tcp_plain(p, 8 * p + $urandom_range(0, 7), len));
            end
          end
          while (!ports_idle()) @(posedge clk);
          repeat ($urandom_range(held_extra / 2, held_extra)) @(posedge clk);
          stall_to = cycle;
          repeat (held_ready) @(posedge clk);
        end
        wait_idle(400000);

        for (int round = 0; round < held_rounds; round++) begin
          if (round % 2 == 1) begin
            stall_from = cycle;
            stall_to   = cycle + $urandom_range(2000, 12000);
          end
          for (int i = 0; i < 60; i++) begin
            frame_c f;
            int     p;
            int     len;
            p   = $urandom_range(0, 3);
            len = ($urandom_range(0, 4) == 0) ? $urandom_range(60, 4096) : $urandom_range(60, 1514);
            case ($urandom_range(0, 4))
              0, 1:    f = tcp_plain(p, 8 * p + $urandom_range(0, 7), len);
              2:       f = make_other(p, len);
              3: begin
                f = tcp_plain(p, 40 + p, len);
                f.csum_ok = 1'b0;
              end
              default: f = tcp_plain(p, 44 + p, (len < 200) ? len : 200);
            endcase
            if ($urandom_range(0, 19) == 0) begin
              f.err = 1'b1;
              if ($urandom_range(0, 1)) f.cut_beat = $urandom_range(0, (f.len - 8 + 15) / 16 - 1);
            end
            port_queue[p].push_back(f);
          end
          while (!ports_idle() || cycle < stall_to) @(posedge clk);
          repeat (held_ready) @(posedge clk);
        end
        wait_idle(400000);
        finish_checks(1'b1);

        // Frames that follow a refused or bad frame of their port
        follows = 0;
        for (int p = 0; p < 4; p++) begin
          frame_c previous;
          previous = null;
          foreach (sent[i]) begin
            if (sent[i].port != p) continue;
            if (previous != null && frame_bad(previous) && !frame_bad(sent[i])) follows++;
            previous = sent[i];
          end
        end
        $display("FIGURE frames_after_refused_or_bad %0d", follows);
        expect_true(end_drops == 0, $sformatf("%0d frames dropped at their end", end_drops));
        expect_true(crossings_empty == 0, $sformatf("%0d crossings found no prefetched page", crossings_empty));
        expect_true(refused_pages != 0 && three_page_frames != 0 && follows != 0,
                    $sformatf("%0d starts refused for pages, %0d three-page frames, %0d frames after a refused or bad one",
                              refused_pages, three_page_frames, follows));
      end

      default: begin
        $display("BENCH ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
