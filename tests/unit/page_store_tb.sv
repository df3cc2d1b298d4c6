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

  string test_name;
  int    seed;
  int    errors = 0;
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
  logic [19:0]  desc_page;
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
  logic [4:0]   link_prev;
  logic [4:0]   link_next;
  logic         flush_valid;
  logic         flush_ready;
  logic [4:0]   flush_head;
  logic [4:0]   flush_frames;
  logic         flush_merged;
  logic [14:0]  flush_pay_len;
  logic [15:0]  flush_pay_sum;
  logic [31:0]  flush_ack;
  logic [15:0]  flush_window;
  logic         flush_psh;
  logic [1:0]   flush_port;

  logic [5:0]   pages_free;
  logic [5:0]   flush_pages;
  logic [5:0]   pages_returning;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tdest;
  logic [3:0]   stat_no_page;
  logic         stat_m_datagram;
  logic [4:0]   stat_m_frames;

  page_store dut (.*, .core_clk(clk), .core_rst_n(rst_n));

  // ===========================================================================
  // Frames
  // ===========================================================================

  class frame_c;
    int          id;
    int          port;
    int          flow;
    byte unsigned bytes [];
    int          len;
    bit          tcp;
    bit          mergeable;
    bit          err;
    bit          csum_ok;
    bit          dropped;
    int          cut_beat = -1;
    int          net_len;
    int          pay_offset;
    int          pay_len;
    bit [15:0]   pay_sum;
    bit [31:0]   saddr;
    bit [31:0]   daddr;
    bit [15:0]   sport;
    bit [15:0]   dport;
    bit [31:0]   seq;
    bit [31:0]   ack;
    bit [15:0]   window;
    bit [7:0]    flags;
    int          stored_beats;
    longint      first_edge = -1;
    longint      last_edge = -1;
    bit          start_dropped;
    int          start_free = -1;
    int          start_reserve = -1;
    bit          start_prefetch;
    bit          described;
  endclass

  function automatic int frame_pages(frame_c f);
    return (f.len - 8 > 2048) ? 2 : 1;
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
  int     column     [4];
  int     columns    [4];
  int     beats      [4];
  int     phase      [4];
  int     rate_num = 25;
  bit     line_rate = 1'b1;
  int     gap_extra = 0;

  int frames_expected = 0;

  task automatic drive_ports();
    for (int p = 0; p < 4; p++) begin
      bit emit;
      rxs_valid[p]             <= 1'b0;
      rxs_first[p]             <= 1'b0;
      rxs_last[p]              <= 1'b0;
      rxs_err[p]               <= 1'b0;
      rxs_csum_ok[p]           <= 1'b0;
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
        rxs_valid[p]              <= 1'b1;
        rxs_data[128*p +: 128]    <= data;
        rxs_first[p]              <= b == 0;
        rxs_last[p]               <= b == beats[p] - 1;
        if (b == 0) begin
          last_start[p] = f;
          sent.push_back(f);
        end
        if (b == beats[p] - 1) begin
          rxs_err[p]                  <= f.err;
          rxs_csum_ok[p]              <= f.csum_ok;
          rxs_tcp[p]                  <= f.tcp;
          rxs_mergeable[p]            <= f.mergeable;
          rxs_saddr[32*p +: 32]       <= f.saddr;
          rxs_daddr[32*p +: 32]       <= f.daddr;
          rxs_sport[16*p +: 16]       <= f.sport;
          rxs_dport[16*p +: 16]       <= f.dport;
          rxs_seq[32*p +: 32]         <= f.seq;
          rxs_ack[32*p +: 32]         <= f.ack;
          rxs_window[16*p +: 16]      <= f.window;
          rxs_tcp_flags[8*p +: 8]     <= f.flags;
          rxs_pay_offset[7*p +: 7]    <= 7'(f.pay_offset);
          rxs_pay_len[12*p +: 12]     <= 12'(f.pay_len);
          rxs_pay_sum[16*p +: 16]     <= f.pay_sum;
          rxs_net_len[12*p +: 12]     <= 12'(f.net_len);
          rxs_len[12*p +: 12]         <= 12'(f.len - 8);
          accepted[p].push_back(f);
        end
      end
      column[p]++;
      if (column[p] >= columns[p]) current[p] = null;
    end
  endtask

  // ===========================================================================
  // Header pipeline stand-in
  // ===========================================================================

  // Every frame is its own datagram, except frames of merge_flow, which are
  // chained up to chain_target frames or 16 KB of payload.
  typedef struct {
    int      head;
    int      frames;
    bit      merged;
    int      pay_len;
    bit [15:0] pay_sum;
    bit [31:0] ack;
    bit [15:0] window;
    bit      psh;
    int      port;
    int      pages;
  } flush_t;

  frame_c chain [$];
  int     chain_head_page;
  flush_t flush_queue [$];
  int     merge_flow = -1;
  bit     merge_single = 1'b0;
  int     chain_target = 4;
  int     chain_low = 2;
  int     chain_span = 10;
  int     chain_tail;
  int     desc_pointer = 0;
  bit     link_pending;
  int     link_prev_page;
  int     link_next_page;
  byte unsigned expected [$][$];
  int     expected_port [$];
  int     expected_frames [$];
  int     flush_pages_due = 0;

  // A datagram's pages are reported on flush_pages when it is queued, as
  // the header pipeline does at S5
  function automatic void queue_flush(flush_t fl);
    flush_queue.push_back(fl);
    flush_pages_due += fl.pages;
  endfunction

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
    sum = 16'd0;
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
  endfunction

  function automatic void flush_chain();
    flush_t fl;
    byte unsigned payload [];
    int n;
    if (chain.size() == 0) return;
    fl.head    = chain[0].id;
    fl.frames  = chain.size();
    fl.merged  = chain.size() > 1 || merge_single;
    fl.pay_len = 0;
    foreach (chain[i]) fl.pay_len += chain[i].pay_len;
    payload = new[fl.pay_len];
    n = 0;
    foreach (chain[i]) begin
      for (int j = 0; j < chain[i].pay_len; j++) payload[n++] = chain[i].bytes[chain[i].pay_offset + 8 + j];
    end
    fl.pay_sum = fold(sum_bytes(payload, 0, fl.pay_len));
    fl.ack     = chain[chain.size() - 1].ack;
    fl.window  = chain[chain.size() - 1].window;
    fl.psh     = chain[chain.size() - 1].flags[3];
    fl.port    = chain[0].port;
    fl.head    = chain_head_page;
    fl.pages   = 0;
    foreach (chain[i]) fl.pages += frame_pages(chain[i]);
    queue_flush(fl);
    if (fl.merged) expect_chain(chain);
    else expect_single(chain[0]);
    chain.delete();
  endfunction

  // Directed page placement: frames are held without a flush, either all of
  // them or those in the target pages, in pages up to hold_below and in
  // pages from hold_above
  bit     hold_all = 1'b0;
  bit     hold_targets = 1'b0;
  int     hold_below = -1;
  int     hold_above = 32;
  bit     target_held [32];
  int     target_order [8] = '{0, 8, 16, 24, 1, 9, 17, 25};
  frame_c held_frames [$];
  int     held_pages [$];

  function automatic bit is_target(int page);
    foreach (target_order[i]) if (target_order[i] == page) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void flush_held(int page);
    foreach (held_pages[i]) begin
      if (held_pages[i] == page) begin
        flush_t fl;
        frame_c f;
        f = held_frames[i];
        fl.head    = page;
        fl.frames  = 1;
        fl.merged  = 1'b0;
        fl.pay_len = f.pay_len;
        fl.pay_sum = f.pay_sum;
        fl.ack     = f.ack;
        fl.window  = f.window;
        fl.psh     = f.flags[3];
        fl.port    = f.port;
        fl.pages   = frame_pages(f);
        queue_flush(fl);
        expect_single(f);
        held_frames.delete(i);
        held_pages.delete(i);
        return;
      end
    end
    $display("BENCH ERROR no held frame in page %0d", page);
    errors++;
  endfunction

  // Flush the held frames of other than target pages between the bounds,
  // and wait for their pages to come back
  task automatic flush_held_between(int low, int high);
    int limit;
    for (int page = low + 1; page < high; page++) begin
      if (!is_target(page)) begin
        foreach (held_pages[i]) begin
          if (held_pages[i] == page) begin
            flush_held(page);
            break;
          end
        end
      end
    end
    limit = 3000;
    while (int'(pages_free) != 32 - held_frames.size() && limit > 0) begin
      @(posedge clk);
      limit--;
    end
  endtask

  // ===========================================================================
  // Bank words and descriptor release
  // ===========================================================================

  // A good frame's descriptor is released once only its last word is left
  // in the write queue. The words ahead of it must be in their banks by the
  // release edge, the release must come no later than the cycle after the
  // last word heads the queue, and the last word must be in its bank four
  // cycles after that. Edges are counted in bench cycles, and a word written
  // at edge e is read back from the macro at e + 1.
  class word_check_c;
    frame_c f;
    int     first_page;
    int     second_page;
    int     from;
    int     to;
    longint due;
    longint latest;
    longint heads;
    string  what;
  endclass

  word_check_c word_checks [$];
  longint      last_write [8][256];
  bit          release_noted [4];
  int          bank_words_checked = 0;
  int          releases_checked = 0;
  int          descriptors_taken = 0;
  int          release_delay_max = 0;
  int          last_word_delay_max = 0;
  int          bad_frames_checked = 0;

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

  function automatic int word_page(int w, int first_page, int second_page);
    return (w < 64) ? first_page : second_page;
  endfunction

  function automatic int word_bank(int w, int first_page, int second_page);
    return (word_page(w, first_page, second_page) + w) % 8;
  endfunction

  function automatic int word_addr(int w, int first_page, int second_page);
    return word_page(w, first_page, second_page) * 8 + (w % 64) / 8;
  endfunction

  function automatic longint word_written(int w, int first_page, int second_page);
    return last_write[word_bank(w, first_page, second_page)][word_addr(w, first_page, second_page)];
  endfunction

  function automatic void check_words(word_check_c c);
    int stored;
    stored = c.f.len - 8;
    for (int w = c.from; w <= c.to; w++) begin
      logic [255:0] word;
      longint       written;
      word    = bank_word(word_bank(w, c.first_page, c.second_page), word_addr(w, c.first_page, c.second_page));
      written = word_written(w, c.first_page, c.second_page);
      if (written < c.f.first_edge || written > c.latest) begin
        $display("BENCH ERROR frame %0d word %0d (page %0d) not written by cycle %0d, %s",
                 c.f.id, w, word_page(w, c.first_page, c.second_page), c.latest, c.what);
        errors++;
        return;
      end
      for (int i = 0; i < 32 && 32 * w + i < stored; i++) begin
        if (word[8*i +: 8] !== c.f.bytes[32 * w + i + 8]) begin
          $display("BENCH ERROR frame %0d word %0d (page %0d) differs in its bank, %s",
                   c.f.id, w, word_page(w, c.first_page, c.second_page), c.what);
          errors++;
          return;
        end
      end
      if (c.heads >= 0 && int'(written - c.heads) > last_word_delay_max) begin
        last_word_delay_max = int'(written - c.heads);
      end
      bank_words_checked++;
    end
  endfunction

  function automatic void add_word_check(frame_c f, int first_page, int second_page, int from, int to,
                                         longint due, longint heads, string what);
    word_check_c c;
    c = new();
    c.f           = f;
    c.first_page  = first_page;
    c.second_page = second_page;
    c.from        = from;
    c.to          = to;
    c.due         = due;
    c.latest      = due - 1;
    c.heads       = heads;
    c.what        = what;
    word_checks.push_back(c);
  endfunction

  always @(posedge clk) begin
    for (int i = word_checks.size() - 1; i >= 0; i--) begin
      if (word_checks[i].due <= cycle) begin
        check_words(word_checks[i]);
        word_checks.delete(i);
      end
    end
  end

  function automatic frame_c first_good(int p);
    foreach (accepted[p][i]) begin
      if (!accepted[p][i].dropped && !accepted[p][i].err && accepted[p][i].csum_ok) return accepted[p][i];
    end
    return null;
  endfunction

  task automatic check_release();
    for (int p = 0; p < 4; p++) begin
      if (desc_valid[p] && !release_noted[p]) begin
        frame_c f;
        int     first_page;
        int     second_page;
        int     words;
        longint ahead;
        longint heads;
        f = first_good(p);
        release_noted[p] = 1'b1;
        if (f == null) begin
          $display("BENCH ERROR descriptor released on port %0d with no frame", p);
          errors++;
          continue;
        end
        first_page  = int'(desc_page[5*p +: 5]);
        second_page = int'(dut.record_second_page[5*p +: 5]);
        words       = (f.len - 8 + 31) / 32;
        ahead       = word_written(words - 2, first_page, second_page);
        if (ahead < f.first_edge) begin
          $display("BENCH ERROR frame %0d released before word %0d was written", f.id, words - 2);
          errors++;
          continue;
        end

        // The last word heads the queue from the cycle after the word
        // ahead of it is popped, or after its own beat when that is later
        heads = (ahead > f.last_edge + 1) ? ahead : f.last_edge + 1;
        if (cycle > heads + 1) begin
          $display("BENCH ERROR frame %0d released %0d cycles after its last word headed the write queue",
                   f.id, cycle - heads);
          errors++;
        end
        if (int'(cycle - heads) > release_delay_max) release_delay_max = int'(cycle - heads);
        releases_checked++;
        add_word_check(f, first_page, second_page, 0, words - 2, cycle + 1, -1,
                       "words ahead of the last at release");
        add_word_check(f, first_page, second_page, words - 1, words - 1, heads + 5, heads,
                       "last word four cycles after it headed the queue");
      end
      if (desc_valid[p] && desc_ready[p]) release_noted[p] = 1'b0;
    end

    // A bad frame returns its pages only after its last word is written
    for (int p = 0; p < 4; p++) begin
      if (dut.free_valid[2*p]) begin
        frame_c f;
        int     index;
        int     words;
        int     first_page;
        int     second_page;
        longint written;
        f = null;
        index = -1;
        foreach (accepted[p][i]) begin
          if (!accepted[p][i].start_dropped) begin
            f = accepted[p][i];
            index = i;
            break;
          end
        end
        if (f == null || (!f.dropped && !f.err && f.csum_ok)) begin
          $display("BENCH ERROR pages returned on port %0d with no bad frame", p);
          errors++;
          continue;
        end
        words       = (f.stored_beats + 1) / 2;
        first_page  = int'(dut.free_page[10*p +: 5]);
        second_page = int'(dut.free_page[10*p+5 +: 5]);
        written     = word_written(words - 1, first_page, second_page);
        if (words - 1 >= 64 && !dut.free_valid[2*p+1]) begin
          $display("BENCH ERROR bad frame %0d of %0d words returned one page", f.id, words);
          errors++;
        end else if (written < f.first_edge || written > cycle) begin
          $display("BENCH ERROR bad frame %0d returned its pages before its last word was written", f.id);
          errors++;
        end
        bad_frames_checked++;
        accepted[p].delete(index);
      end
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
  int         pop_held_by_bus = 0;
  int         pop_past_other_bus = 0;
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

      // Queue heads as the write units hold them
      valid[0]  = dut.g_port[0].u_write.queue_count != 3'd0;
      valid[1]  = dut.g_port[1].u_write.queue_count != 3'd0;
      valid[2]  = dut.g_port[2].u_write.queue_count != 3'd0;
      valid[3]  = dut.g_port[3].u_write.queue_count != 3'd0;
      urgent[0] = valid[0] & ((dut.g_port[0].u_write.queue_count >= 3'd2) | dut.g_port[0].u_write.head_last);
      urgent[1] = valid[1] & ((dut.g_port[1].u_write.queue_count >= 3'd2) | dut.g_port[1].u_write.head_last);
      urgent[2] = valid[2] & ((dut.g_port[2].u_write.queue_count >= 3'd2) | dut.g_port[2].u_write.head_last);
      urgent[3] = valid[3] & ((dut.g_port[3].u_write.queue_count >= 3'd2) | dut.g_port[3].u_write.head_last);
      for (int p = 0; p < 4; p++) bank[p] = dut.head_bank[3*p +: 3];

      // Reader against urgent heads
      reader_wins = dut.read_request;
      for (int p = 0; p < 4; p++) begin
        read_hit[p] = dut.read_request & dut.read_banks[bank[p]];
        if (urgent[p] & read_hit[p]) reader_wins = 1'b0;
      end
      if (dut.read_grant !== reader_wins) begin
        if (pop_errors < 10) begin
          $display("BENCH ERROR cycle %0d: read grant %0d, expected %0d with urgent heads %b in banks %0d %0d %0d %0d",
                   cycle, dut.read_grant, reader_wins, urgent, bank[0], bank[1], bank[2], bank[3]);
        end
        pop_errors++;
        errors++;
      end

      // Rotating order
      first = dut.u_arbiter.rotate;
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
        bit outranked_bus;
        bit outranked_other;
        outranked_bus   = 1'b0;
        outranked_other = 1'b0;
        for (int j = 0; j < 4; j++) begin
          if (j != p && candidate[j] &&
              ((urgent[j] && !urgent[p]) || (urgent[j] == urgent[p] && position[j] < position[p]))) begin
            if (bank[j][1:0] == bank[p][1:0]) outranked_bus = 1'b1;
            else outranked_other = 1'b1;
          end
        end
        expected_pop[p] = candidate[p] & !outranked_bus;
        if (candidate[p] && outranked_bus) pop_held_by_bus++;
        if (expected_pop[p] && outranked_other) pop_past_other_bus++;
        if (valid[p]) pop_checks++;
      end
      if (dut.write_pop !== expected_pop) begin
        if (pop_errors < 10) begin
          $display("BENCH ERROR cycle %0d: write pops %b, expected %b (heads %b, urgent %b, banks %0d %0d %0d %0d, reader %0d, order from %0d)",
                   cycle, dut.write_pop, expected_pop, valid, urgent, bank[0], bank[1], bank[2], bank[3],
                   reader_wins, first);
        end
        pop_errors++;
        errors++;
      end
    end
  end

  // ===========================================================================
  // Page pool checks
  // ===========================================================================

  // Port states as the bench drives them. A start is known to be accepted
  // one cycle later, when stat_no_page stays low.
  bit     port_open [4];
  bit     port_two [4];
  int     port_beats [4];
  bit     start_pending [4];
  bit     pool_known = 1'b0;
  int     free_expected;
  int     returning_expected;
  int     reserve_checks = 0;
  longint second_edge [4];
  int     returning_peak = 0;

  function automatic int held_by_bench();
    int pages;
    pages = 0;
    foreach (held_frames[i]) pages += frame_pages(held_frames[i]);
    foreach (chain[i]) pages += frame_pages(chain[i]);
    return pages;
  endfunction

  task automatic check_pool();
    int reserve;
    bit allowed;

    // Bank writes landing at this edge
    for (int b = 0; b < 8; b++) begin
      if (dut.bank_ce[b] && dut.bank_we[b]) last_write[b][dut.bank_addr[8*b +: 8]] = cycle;
    end

    for (int p = 0; p < 4; p++) begin
      if (start_pending[p]) begin
        port_open[p]     = !stat_no_page[p];
        port_two[p]      = 1'b0;
        start_pending[p] = 1'b0;
      end
    end

    // Reserve of the ports. A port whose frame holds two pages counts the
    // page in its prefetch register, which only that port can take.
    reserve = 0;
    for (int p = 0; p < 4; p++) begin
      reserve += !port_open[p] ? 2 : (port_two[p] ? int'(dut.prefetch_valid[p]) : 1);
    end
    allowed = int'(pages_free) >= reserve;
    if (dut.start_allowed !== allowed) begin
      $display("BENCH ERROR start allowed %0d with %0d pages free and a reserve of %0d",
               dut.start_allowed, pages_free, reserve);
      errors++;
    end
    reserve_checks++;

    // Free and returning counts one cycle after each take, free and flush
    if (pool_known) begin
      if (int'(pages_free) != free_expected) begin
        $display("BENCH ERROR %0d pages free, expected %0d from the takes and frees of the cycle before",
                 pages_free, free_expected);
        errors++;
      end
      if (int'(pages_returning) != returning_expected) begin
        $display("BENCH ERROR %0d pages returning, expected %0d from the flushes and reads of the cycle before",
                 pages_returning, returning_expected);
        errors++;
      end
    end
    if (int'(pages_free) + int'(pages_returning) + held_by_bench() > 32) begin
      $display("BENCH ERROR %0d pages free, %0d returning and %0d held by the bench exceed the pool",
               pages_free, pages_returning, held_by_bench());
      errors++;
    end
    if (int'(pages_returning) > returning_peak) returning_peak = int'(pages_returning);
    free_expected      = int'(pages_free) - $countones(dut.take_page) + $countones(dut.free_valid);
    returning_expected = int'(pages_returning) + int'(flush_pages) - $countones(dut.read_free_valid);
    pool_known         = 1'b1;

    // Beats sampled at this edge
    for (int p = 0; p < 4; p++) begin
      if (rxs_valid[p] && rxs_first[p]) begin
        if (last_start[p] != null) begin
          last_start[p].first_edge     = cycle;
          last_start[p].start_free     = int'(pages_free);
          last_start[p].start_reserve  = reserve;
          last_start[p].start_prefetch = dut.prefetch_valid[p];
        end
        start_pending[p] = 1'b1;
        port_open[p]     = 1'b0;
        port_beats[p]    = 1;
      end else if (rxs_valid[p] && port_open[p]) begin
        port_beats[p]++;
        if (port_beats[p] == 129) begin
          port_two[p]    = 1'b1;
          second_edge[p] = cycle;
        end
        if (rxs_last[p] || rxs_err[p]) begin
          port_open[p] = 1'b0;
          port_two[p]  = 1'b0;
        end
      end
      if (rxs_valid[p] && rxs_last[p] && last_start[p] != null) last_start[p].last_edge = cycle;
    end
  endtask

  task automatic clear_pool_model();
    for (int p = 0; p < 4; p++) begin
      port_open[p]     = 1'b0;
      port_two[p]      = 1'b0;
      port_beats[p]    = 0;
      start_pending[p] = 1'b0;
      release_noted[p] = 1'b0;
    end
    pool_known = 1'b0;
    word_checks.delete();
  endtask

  // Refill latency. A prefetch register found empty with four or more pages
  // in the bitmap must be valid in the next cycle, since every empty
  // register is refilled at once.
  int refill_wait [4] = '{0, 0, 0, 0};
  int refill_wait_max = 0;
  int all_empty_cycles = 0;
  int refill_errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (refill_wait[p]) refill_wait[p] = 0;
    end else begin
      if (dut.prefetch_valid == 4'd0) all_empty_cycles++;
      for (int p = 0; p < 4; p++) begin
        if (dut.prefetch_valid[p]) begin
          refill_wait[p] = 0;
        end else if (refill_wait[p] > 0 || $countones(dut.u_pool.bitmap) >= 4) begin
          refill_wait[p]++;
        end
        if (refill_wait[p] > refill_wait_max) refill_wait_max = refill_wait[p];
        if (refill_wait[p] == 2) begin
          if (refill_errors < 10) begin
            $display("BENCH ERROR port %0d prefetch register empty for two cycles from cycle %0d",
                     p, cycle - 1);
          end
          refill_errors++;
          errors++;
        end
      end
    end
  end

  task automatic take_descriptor();
    link_valid <= 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (desc_valid[p] && desc_ready[p]) begin
        frame_c f;
        int page;
        f = null;
        while (accepted[p].size() != 0) begin
          f = accepted[p].pop_front();
          if (!f.dropped && !f.err && f.csum_ok) break;
          f = null;
        end
        page = int'(desc_page[5*p +: 5]);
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
          frames_expected++;
          descriptors_taken++;
          f.described = 1'b1;
          if (f.flow == merge_flow && merge_flow >= 0) begin
            int pay;
            pay = 0;
            foreach (chain[i]) pay += chain[i].pay_len;
            if (chain.size() != 0 && pay + f.pay_len > 16384) flush_chain();
            if (chain.size() == 0) begin
              chain_head_page = page;
            end else begin
              link_valid <= 1'b1;
              link_prev  <= 5'(chain_tail);
              link_next  <= 5'(page);
            end
            chain.push_back(f);
            chain_tail = page;
            if (chain.size() >= chain_target) begin
              flush_chain();
              chain_target = chain_low + $urandom_range(0, chain_span);
            end
          end else if (hold_all || (hold_targets && ((is_target(page) && !target_held[page]) ||
                                                     page <= hold_below || page >= hold_above))) begin
            held_frames.push_back(f);
            held_pages.push_back(page);
            if (is_target(page)) target_held[page] = 1'b1;
          end else begin
            flush_t fl;
            fl.head    = page;
            fl.frames  = 1;
            fl.merged  = 1'b0;
            fl.pay_len = f.pay_len;
            fl.pay_sum = f.pay_sum;
            fl.ack     = f.ack;
            fl.window  = f.window;
            fl.psh     = f.flags[3];
            fl.port    = f.port;
            fl.pages   = frame_pages(f);
            queue_flush(fl);
            expect_single(f);
          end
        end
        desc_pointer <= (p + 1) % 4;
      end
    end
  endtask

  task automatic drive_flush();
    if (flush_valid && flush_ready) begin
      void'(flush_queue.pop_front());
    end
    if (flush_queue.size() != 0) begin
      flush_valid   <= 1'b1;
      flush_head    <= 5'(flush_queue[0].head);
      flush_frames  <= 5'(flush_queue[0].frames);
      flush_merged  <= flush_queue[0].merged;
      flush_pay_len <= 15'(flush_queue[0].pay_len);
      flush_pay_sum <= flush_queue[0].pay_sum;
      flush_ack     <= flush_queue[0].ack;
      flush_window  <= flush_queue[0].window;
      flush_psh     <= flush_queue[0].psh;
      flush_port    <= 2'(flush_queue[0].port);
    end else begin
      flush_valid <= 1'b0;
    end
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
          if (last_start[p].last_edge < 0) last_start[p].start_dropped = 1'b1;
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
      check_pool();
      check_release();
      take_descriptor();
      drive_flush();
      drive_ports();
      flush_pages <= 6'(flush_pages_due);
      flush_pages_due = 0;
    end
  end

  // ===========================================================================
  // Measurements
  // ===========================================================================

  longint busy_cycles = 0;
  longint read_grants = 0;
  bit     measuring = 1'b0;

  int queue_peak = 0;

  always @(posedge clk) begin
    if (int'(dut.g_port[0].u_write.queue_count) > queue_peak) queue_peak = int'(dut.g_port[0].u_write.queue_count);
    if (int'(dut.g_port[1].u_write.queue_count) > queue_peak) queue_peak = int'(dut.g_port[1].u_write.queue_count);
    if (int'(dut.g_port[2].u_write.queue_count) > queue_peak) queue_peak = int'(dut.g_port[2].u_write.queue_count);
    if (int'(dut.g_port[3].u_write.queue_count) > queue_peak) queue_peak = int'(dut.g_port[3].u_write.queue_count);
    if (measuring && dut.read_request) begin
      busy_cycles++;
      if (dut.read_grant) read_grants++;
    end
  end

  // ===========================================================================
  // Tests
  // ===========================================================================

  bit [31:0] flow_seq [64];

  task automatic queue_tcp(int port, int flow, int pay_len, bit ts);
    frame_c f;
    f = make_tcp(port, flow, pay_len, ts, flow_seq[flow], $urandom, 16'($urandom), $urandom_range(0, 3) == 0);
    flow_seq[flow] += 32'(pay_len);
    port_queue[port].push_back(f);
  endtask

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    while (quiet < 200 && limit > 0) begin
      @(posedge clk);
      limit--;
      if (port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size() == 0 &&
          current[0] == null && current[1] == null && current[2] == null && current[3] == null &&
          flush_queue.size() == 0 && !flush_valid && desc_valid == 4'd0 && !m_axis_tvalid) quiet++;
      else quiet = 0;
      if (quiet == 100 && chain.size() != 0) begin
        flush_chain();
        quiet = 0;
      end
    end
    if (limit == 0) begin
      $display("BENCH ERROR time-out waiting for the page store to drain");
      errors++;
    end else if (pages_returning != 6'd0 || int'(pages_free) + held_by_bench() != 32) begin
      $display("BENCH ERROR drained with %0d pages free, %0d returning and %0d held by the bench",
               pages_free, pages_returning, held_by_bench());
      errors++;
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
    if (pages_free != 6'd32) begin
      $display("BENCH ERROR %0d pages free at the end, expected 32", pages_free);
      errors++;
    end
    if (pages_returning != 6'd0) begin
      $display("BENCH ERROR %0d pages returning at the end, expected 0", pages_returning);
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
      $display("BENCH ERROR %0d frames dropped for want of a page", stat_drops);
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
    $display("FIGURE write_queue_peak %0d", queue_peak);
    $display("FIGURE bank_words_checked %0d", bank_words_checked);
    $display("FIGURE releases_checked %0d", releases_checked);
    $display("FIGURE release_delay_max %0d", release_delay_max);
    $display("FIGURE last_word_delay_max %0d", last_word_delay_max);
    $display("FIGURE bad_frames_checked %0d", bad_frames_checked);
    $display("FIGURE reserve_checks %0d", reserve_checks);
    $display("FIGURE returning_peak %0d", returning_peak);
    $display("FIGURE write_pop_checks %0d", pop_checks);
    $display("FIGURE write_pop_held_by_bus %0d", pop_held_by_bus);
    $display("FIGURE write_pop_past_other_bus %0d", pop_past_other_bus);
    $display("FIGURE write_pop_errors %0d", pop_errors);
    if (frames_received != 0 && bank_words_checked == 0) begin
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

  task automatic wait_held(int count, int limit);
    while (held_frames.size() < count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    expect_true(limit > 0, $sformatf("%0d of %0d frames held", held_frames.size(), count));
  endtask

  // The start outcome is known one cycle after the start is sampled
  task automatic wait_started(frame_c f);
    int limit;
    limit = 400;
    while (f.first_edge < 0 && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (3) @(posedge clk);
    expect_true(limit > 0, $sformatf("frame %0d never started", f.id));
  endtask

  task automatic check_start(frame_c f, int free, int reserve, bit refused);
    expect_true(f.start_free == free && f.start_reserve == reserve && f.dropped == refused && f.start_prefetch,
                $sformatf("frame %0d started at %0d pages free, reserve %0d, prefetched %0d, refused %0d; expected %0d, %0d, 1, %0d",
                          f.id, f.start_free, f.start_reserve, f.start_prefetch, f.dropped, free, reserve, refused));
  endtask

  // Core reset from any state. Beats presented while the reset is asserted
  // must be ignored, and the bench forgets every frame in flight.
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_queue[p].delete();
      accepted[p].delete();
      current[p]    = null;
      last_start[p] = null;
    end
    sent.delete();
    expected.delete();
    expected_port.delete();
    expected_frames.delete();
    flush_queue.delete();
    chain.delete();
    received.delete();
    held_frames.delete();
    held_pages.delete();
    clear_pool_model();
    flush_pages     = '0;
    flush_pages_due = 0;
    descriptors_taken = 0;
    releases_checked  = 0;
    foreach (target_held[i]) target_held[i] = 1'b0;
    datagrams_received = 0;
    frames_received    = 0;
    stat_datagrams     = 0;
    stat_frames        = 0;
    stat_drops         = 0;
    flush_valid = 1'b0;
    link_valid  = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      rxs_valid = 4'hf;
      rxs_first = 4'(cycle);
      rxs_last  = 4'(cycle >> 1);
      rxs_data  = {16{$urandom}};
      if (m_axis_tvalid !== 1'b0 || desc_valid !== 4'd0 || flush_ready !== 1'b0) begin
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

  // Put a frame on an idle port so that its first beat is driven after the
  // given number of columns, which are cycles with rate_num at 32
  task automatic place_frame(int p, frame_c f, int delay);
    current[p] = f;
    column[p]  = 1 - delay;
    beats[p]   = (f.len - 8 + 15) / 16;
    columns[p] = (8 + f.len + 9 + 15) / 16 + gap_extra;
    f.stored_beats = beats[p];
  endtask

  int refill_trials = 0;
  int refill_empty_trials = 0;
  int refill_started [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int refill_refused [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // One trial from an idle store. Port 0 sends a frame of the given length
  // and then a minimum frame, and ports 1 to 3 start minimum frames offset
  // columns after the second-page take of port 0. All ports share one
  // phase, so their columns come in the same cycles.
  task automatic refill_trial(int rate, int length, int offset);
    frame_c large_frame;
    frame_c next;
    int     empty_before;
    int     distance;
    int     start_phase;

    wait_idle(20000);
    @(negedge clk);
    rate_num    = rate;
    start_phase = $urandom_range(0, 31);
    for (int p = 0; p < 4; p++) phase[p] = start_phase;
    large_frame = make_other(0, length);
    place_frame(0, large_frame, 0);
    queue_tcp(0, 40, 6, 1'b0);
    next = port_queue[0][$];
    for (int p = 1; p < 4; p++) begin
      frame_c f;
      f = make_tcp(p, 40 + p, 6, 1'b0, flow_seq[40 + p], $urandom, 16'd500, 1'b0);
      flow_seq[40 + p] += 32'(f.pay_len);
      place_frame(p, f, 128 + offset);
    end
    empty_before = all_empty_cycles;

    wait_started(next);
    distance = int'(next.first_edge - second_edge[0]);
    refill_trials++;
    if (all_empty_cycles != empty_before) refill_empty_trials++;
    if (offset == 0) begin
      expect_true(all_empty_cycles != empty_before,
                  $sformatf("%0d-byte frame at rate %0d/32: no cycle with every prefetch register empty", length, rate));
    end
    if (distance >= 0 && distance < 8) begin
      refill_started[distance]++;
      if (next.dropped) refill_refused[distance]++;
    end
    expect_true(!next.dropped && next.start_prefetch,
                $sformatf("%0d-byte frame at rate %0d/32, starts %0d: next frame %0d cycles after the take refused %0d, prefetched %0d",
                          length, rate, offset, distance, next.dropped, next.start_prefetch));
  endtask

  // One minimum frame on every idle port, all with their first beat in the
  // same cycle
  task automatic seek_round();
    int limit;
    limit = 1000;
    while ((current[0] != null || current[1] != null || current[2] != null || current[3] != null) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      frame_c f;
      phase[p] = phase[0];
      f = make_tcp(p, 40 + p, 6, 1'b0, flow_seq[40 + p], $urandom, 16'd500, 1'b0);
      flow_seq[40 + p] += 32'(f.pay_len);
      place_frame(p, f, 1);
    end
    repeat (100) @(posedge clk);
  endtask

  task automatic report_refill();
    for (int i = 0; i < 8; i++) begin
      if (refill_started[i] != 0) begin
        $display("FIGURE refill_next_at_take_plus_%0d %0d of %0d refused", i, refill_refused[i], refill_started[i]);
      end
    end
    $display("FIGURE refill_trials %0d", refill_trials);
    $display("FIGURE refill_all_empty_trials %0d", refill_empty_trials);
    $display("FIGURE refill_all_empty_cycles %0d", all_empty_cycles);
    $display("FIGURE refill_wait_max %0d", refill_wait_max);
  endtask

  // Second-page takes without a prefetched page, seen at the write units
  int lost_second_beats = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.g_port[0].u_write.lost_second) lost_second_beats++;
      if (dut.g_port[1].u_write.lost_second) lost_second_beats++;
      if (dut.g_port[2].u_write.lost_second) lost_second_beats++;
      if (dut.g_port[3].u_write.lost_second) lost_second_beats++;
    end
  end

  int two_page_refused = 0;
  int two_page_stored = 0;
  int two_page_broken = 0;

  // One trial with m_axis held throughout, so no page returns. The fill
  // leaves spare pages in the bitmap once port 0 holds both pages of its
  // 4,000-byte frame and every prefetch register is full. Ports 1 to 3
  // then start 2,100-byte frames spacing cycles apart.
  task automatic two_page_trial(int spare, int spacing);
    frame_c long_frame;
    frame_c late [4];
    int     fill;
    int     limit;
    int     refused;
    int     stored;
    int     broken;

    wait_idle(20000);
    stall_from = cycle;
    stall_to   = cycle + 1000000;

    // Fill with one-page frames. They are near a page long because the
    // egress reader buffers a few words while m_axis is held, and would
    // free the pages of minimum frames.
    fill = 32 - 6 - spare;
    for (int i = 0; i < fill; i++) port_queue[i % 4].push_back(make_other(i % 4, 2000));
    limit = 3000;
    while ((int'(pages_returning) != fill || int'(pages_free) != 32 - fill ||
            current[0] != null || current[1] != null || current[2] != null || current[3] != null) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    expect_true(limit > 0 && dut.prefetch_valid == 4'hf,
                $sformatf("fill of %0d: %0d pages free, %0d returning, prefetch %b", fill, pages_free,
                          pages_returning, dut.prefetch_valid));

    // Port 0 in its second page
    @(negedge clk);
    long_frame = make_other(0, 4000);
    place_frame(0, long_frame, 1);
    limit = 400;
    while (!port_two[0] && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (3) @(posedge clk);
    expect_true(limit > 0 && port_two[0] && dut.prefetch_valid == 4'hf &&
                $countones(dut.u_pool.bitmap) == spare && int'(pages_free) == 4 + spare,
                $sformatf("port 0 in its second page with %0d pages free, %0d in the bitmap, prefetch %b",
                          pages_free, $countones(dut.u_pool.bitmap), dut.prefetch_valid));

    // Starts on ports 1 to 3
    @(negedge clk);
    for (int p = 1; p < 4; p++) begin
      late[p] = make_other(p, 2100);
      place_frame(p, late[p], 1 + spacing * (p - 1));
    end
    limit = 1000;
    while ((late[1].last_edge < 0 || late[2].last_edge < 0 || late[3].last_edge < 0) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);
    expect_true(limit > 0, "frames on ports 1 to 3 never ended");

    refused = 0;
    stored  = 0;
    broken  = 0;
    for (int p = 1; p < 4; p++) begin
      frame_c f;
      f = late[p];
      if (f.start_dropped) begin
        refused++;
      end else if (!f.described || f.dropped) begin
        broken++;
        $display("BENCH ERROR frame %0d on port %0d started at %0d pages free and a reserve of %0d but was not stored whole",
                 f.id, p, f.start_free, f.start_reserve);
        errors++;
      end else begin
        stored++;
      end
      expect_true(f.start_prefetch && f.start_dropped == (f.start_free < f.start_reserve),
                  $sformatf("frame %0d on port %0d: %0d pages free, reserve %0d, prefetched %0d, refused %0d",
                            f.id, p, f.start_free, f.start_reserve, f.start_prefetch, f.start_dropped));
    end
    $display("FIGURE reserve_two_page spare %0d spacing %0d: free %0d at the first start, refused %0d, stored %0d, broken %0d",
             spare, spacing, late[1].start_free, refused, stored, broken);
    two_page_refused += refused;
    two_page_stored  += stored;
    two_page_broken  += broken;

    stall_to = cycle;
    wait_idle(40000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "single";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rxs_valid     = '0;
    rxs_data      = '0;
    rxs_first     = '0;
    rxs_last      = '0;
    rxs_err       = '0;
    rxs_csum_ok   = '0;
    rxs_tcp       = '0;
    rxs_mergeable = '0;
    rxs_saddr     = '0;
    rxs_daddr     = '0;
    rxs_sport     = '0;
    rxs_dport     = '0;
    rxs_seq       = '0;
    rxs_ack       = '0;
    rxs_window    = '0;
    rxs_tcp_flags = '0;
    rxs_pay_offset = '0;
    rxs_pay_len   = '0;
    rxs_pay_sum   = '0;
    rxs_net_len   = '0;
    rxs_len       = '0;
    link_valid    = 1'b0;
    link_prev     = '0;
    link_next     = '0;
    flush_valid   = 1'b0;
    flush_head    = '0;
    flush_frames  = '0;
    flush_merged  = 1'b0;
    flush_pay_len = '0;
    flush_pay_sum = '0;
    flush_ack     = '0;
    flush_window  = '0;
    flush_psh     = 1'b0;
    flush_port    = '0;
    flush_pages   = '0;
    foreach (flow_seq[i]) flow_seq[i] = $urandom;
    for (int p = 0; p < 4; p++) begin
      current[p] = null;
      phase[p]   = $urandom_range(0, 31);
    end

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
          bit ts;
          ts = 1'b1;
          queue_tcp(0, 5, (i % 7 == 0) ? $urandom_range(1, 9) : $urandom_range(1, 1460), ts);
        end
        for (int p = 1; p < 4; p++) begin
          for (int i = 0; i < 30; i++) queue_tcp(p, 8 + p, $urandom_range(1, 1460), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b0);
      end

      // Chains without options, up to the 16 KB flush
      "merge_large": begin
        ready_percent = 100;
        rate_num = 25;
        merge_flow = 6;
        chain_target = 24;
        for (int i = 0; i < 80; i++) queue_tcp(1, 6, 1460, 1'b0);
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

      // Two-page frames next to minimum frames under a 1 us hold, so that the
      // reserve carries the second pages of frames in flight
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
      end

      // Minimum frames with m_axis held for 1 us, then released
      "stall": begin
        stall_from = cycle + 500;
        stall_to   = cycle + 1500;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 600; i++) queue_tcp(p, 48 + p, $urandom_range(1, 6), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b1);
        if (stat_drops == 0) begin
          $display("BENCH ERROR no frame dropped while m_axis was held");
          errors++;
        end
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
        if (datagrams_received < 20) begin
          $display("BENCH ERROR only %0d datagrams after the last reset", datagrams_received);
          errors++;
        end
      end

      // Frames cut by rxs_err at any beat, before and after their second page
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

      // Chains of one to three frames, every flush with its headers patched
      "merge_one": begin
        ready_percent = 80;
        rate_num = 20;
        merge_flow = 5;
        merge_single = 1'b1;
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

      // Short frames at line rate under a busy reader, flushed as soon as
      // their descriptors are taken
      "desc_order": begin
        ready_percent = 60;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 300; i++) queue_tcp(p, 44 + p, $urandom_range(1, 200), 1'b0);
        end
        wait_idle(400000);
        finish_checks(1'b1);
      end

      // The reader returns to bank 1 in consecutive cycles for eight one-pair
      // datagrams in pages 0, 8, 16, 24, 1, 9, 17 and 25 while all four ports
      // write 1514-byte frames. Each trial starts from a core reset, so the
      // pages are placed the same way, and moves the flush by two cycles.
      // The pool hands out the highest free pages only when three or four
      // prefetch registers are empty together, so each seek round starts one
      // frame on every port in the same cycle. The frames in pages 18 and up
      // stay held while pages 24 and 25 are sought, and then those in pages
      // up to 17 while pages 16 and 17 are.
      "urgent": begin
        for (int trial = 0; trial < 16; trial++) begin
          int limit;
          int missing;
          int trial_phase [4];
          core_reset(40);
          @(negedge clk);
          rst_n = 1'b1;

          hold_all = 1'b1;
          for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 6; i++) queue_tcp(p, 40 + p, 6, 1'b0);
          end
          limit = 3000;
          while (held_frames.size() < 24 && limit > 0) begin
            @(posedge clk);
            limit--;
          end

          hold_all = 1'b0;
          hold_targets = 1'b1;
          trial_phase = phase;
          foreach (held_pages[i]) if (is_target(held_pages[i])) target_held[held_pages[i]] = 1'b1;
          for (int round = 0; round < 20; round++) begin
            missing = 0;
            foreach (target_order[i]) if (!target_held[target_order[i]]) missing++;
            if (missing == 0) break;
            hold_below = (target_held[24] && target_held[25]) ? 17 : -1;
            hold_above = (target_held[24] && target_held[25]) ? 32 : 18;
            flush_held_between(hold_below, hold_above);
            seek_round();
          end
          phase = trial_phase;
          if (missing != 0) begin
            $display("BENCH ERROR trial %0d: %0d target pages not reached", trial, missing);
            errors++;
          end
          hold_targets = 1'b0;
          hold_below = -1;
          hold_above = 32;
          flush_held_between(hold_below, hold_above);
          wait_idle(20000);

          for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 3; i++) queue_tcp(p, 52 + p, 1460, 1'b0);
          end
          repeat (30 + 2 * trial) @(posedge clk);
          foreach (target_order[i]) flush_held(target_order[i]);
          wait_idle(40000);
          finish_checks(1'b0);
        end
      end

      // Ports 1 to 3 start 4,000-byte frames with 24 one-page frames held,
      // each at exactly the reserve left by the others. Port 0 then starts
      // one frame at the reserve of five and one a page below it. Once the
      // long frames hold two pages it starts one a page below the reserve
      // of two, then one with a page returned, which the long frame of one
      // port takes into its prefetch register and so raises the reserve to
      // three, and one at five pages free and a reserve of five.
      "reserve": begin
        frame_c long_frame [4];
        frame_c frame_at;
        frame_c frame_below;
        int     limit;

        hold_all = 1'b1;
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 6; i++) queue_tcp(p, 40 + p, 6, 1'b0);
        end
        wait_held(24, 3000);
        repeat (20) @(posedge clk);
        expect_true(pages_free == 6'd8, $sformatf("8 pages free with 24 frames held, found %0d", pages_free));

        for (int p = 1; p < 4; p++) begin
          long_frame[p] = make_other(p, 4000);
          port_queue[p].push_back(long_frame[p]);
        end
        for (int p = 1; p < 4; p++) wait_started(long_frame[p]);
        for (int p = 1; p < 4; p++) begin
          $display("FIGURE long_frame_start port %0d free %0d reserve %0d", p, long_frame[p].start_free,
                   long_frame[p].start_reserve);
          expect_true(!long_frame[p].dropped && long_frame[p].start_free == long_frame[p].start_reserve,
                      $sformatf("port %0d started at %0d pages free against a reserve of %0d, dropped %0d", p,
                                long_frame[p].start_free, long_frame[p].start_reserve, long_frame[p].dropped));
        end

        // One-page frames on ports 1 to 3
        queue_tcp(0, 40, 6, 1'b0);
        frame_at = port_queue[0][$];
        queue_tcp(0, 40, 6, 1'b0);
        frame_below = port_queue[0][$];
        wait_started(frame_below);
        check_start(frame_at, 5, 5, 1'b0);
        check_start(frame_below, 4, 5, 1'b1);

        // Two-page frames on ports 1 to 3
        limit = 400;
        while (!(port_two[1] && port_two[2] && port_two[3]) && limit > 0) begin
          @(posedge clk);
          limit--;
        end
        expect_true(limit > 0, "long frames reach their second page");
        queue_tcp(0, 40, 6, 1'b0);
        frame_below = port_queue[0][$];
        wait_started(frame_below);
        check_start(frame_below, 1, 2, 1'b1);

        flush_held(held_pages[0]);
        limit = 200;
        while (pages_free != 6'd2 && limit > 0) begin
          @(posedge clk);
          limit--;
        end
        expect_true(limit > 0, "flushed page back in the pool");
        queue_tcp(0, 40, 6, 1'b0);
        frame_below = port_queue[0][$];
        wait_started(frame_below);
        check_start(frame_below, 2, 3, 1'b1);

        // Every prefetch register full
        for (int i = 0; i < 3; i++) flush_held(held_pages[0]);
        limit = 200;
        while (pages_free != 6'd5 && limit > 0) begin
          @(posedge clk);
          limit--;
        end
        expect_true(limit > 0, "flushed pages back in the pool");
        queue_tcp(0, 40, 6, 1'b0);
        frame_at = port_queue[0][$];
        wait_started(frame_at);
        check_start(frame_at, 5, 5, 1'b0);
        for (int p = 1; p < 4; p++) begin
          expect_true(long_frame[p].last_edge < 0, $sformatf("port %0d still in its long frame", p));
        end

        hold_all = 1'b0;
        while (held_pages.size() != 0) flush_held(held_pages[0]);
        wait_idle(40000);
        finish_checks(1'b1);
        expect_true(stat_drops == 3, $sformatf("three starts refused, %0d seen", stat_drops));
      end

      // Frames over 2,048 stored bytes start on ports 1 to 3 while port 0
      // holds a prefetched page in a two-page frame and m_axis is held.
      // With two pages in the bitmap a rule that counts nothing for port 0
      // lets all three start, and the last to reach its second page finds
      // none.
      "reserve_two_page": begin
        rate_num = 32;
        for (int spare = 2; spare <= 4; spare++) begin
          for (int spacing = 0; spacing <= 3; spacing += 3) two_page_trial(spare, spacing);
        end
        finish_checks(1'b1);
        $display("FIGURE reserve_two_page_refused %0d", two_page_refused);
        $display("FIGURE reserve_two_page_stored %0d", two_page_stored);
        $display("FIGURE reserve_two_page_broken %0d", two_page_broken);
        $display("FIGURE lost_second_beats %0d", lost_second_beats);
        expect_true(lost_second_beats == 0, $sformatf("%0d second-page takes without a page", lost_second_beats));
        expect_true(two_page_stored != 0 && two_page_refused != 0,
                    $sformatf("%0d starts refused and %0d frames stored, expected some of each",
                              two_page_refused, two_page_stored));
        expect_true(stat_drops == two_page_refused,
                    $sformatf("%0d drops counted, %0d starts refused", stat_drops, two_page_refused));
      end

      // Six frames of nine pages held, then flushed with m_axis held. The
      // returning count must rise by exactly the pages flushed, stay while
      // nothing can be read, and fall with every page the reader frees.
      "returning": begin
        int pages;
        int previous;
        int limit;

        hold_all = 1'b1;
        queue_tcp(0, 40, 1460, 1'b0);
        port_queue[0].push_back(make_other(0, 3000));
        queue_tcp(1, 41, 1460, 1'b0);
        port_queue[1].push_back(make_other(1, 2100));
        queue_tcp(2, 42, 1460, 1'b0);
        port_queue[3].push_back(make_other(3, 4000));
        wait_held(6, 3000);
        repeat (20) @(posedge clk);
        pages = held_by_bench();
        expect_true(pages == 9, $sformatf("nine pages held, found %0d", pages));
        expect_true(int'(pages_free) == 32 - pages && pages_returning == 6'd0,
                    $sformatf("%0d pages free and %0d returning before the flush", pages_free, pages_returning));

        stall_from = cycle + 1;
        stall_to   = cycle + 600;
        repeat (3) @(posedge clk);
        hold_all = 1'b0;
        while (held_pages.size() != 0) flush_held(held_pages[0]);
        repeat (4) @(posedge clk);
        expect_true(int'(pages_returning) == pages && int'(pages_free) == 32 - pages,
                    $sformatf("%0d pages returning and %0d free after the flush", pages_returning, pages_free));
        repeat (400) @(posedge clk);
        expect_true(int'(pages_returning) == pages,
                    $sformatf("%0d pages returning with m_axis held", pages_returning));

        previous = int'(pages_returning);
        limit = 2000;
        while (pages_returning != 6'd0 && limit > 0) begin
          @(posedge clk);
          limit--;
          if (int'(pages_returning) > previous || int'(pages_free) + int'(pages_returning) != 32) begin
            $display("BENCH ERROR %0d pages returning after %0d, %0d free", pages_returning, previous, pages_free);
            errors++;
          end
          previous = int'(pages_returning);
        end
        expect_true(limit > 0, "every page read back");
        wait_idle(40000);
        finish_checks(1'b0);
      end

      // Port 0 takes the second page of a 2,064 to 2,100-byte frame in the
      // cycle in which ports 1 to 3 start minimum frames, or up to two
      // columns before or after, so all four prefetch registers can be
      // empty together. Port 0 sends its next frame at the least gap, three
      // or more cycles after the take. Beats come every cycle, then at line
      // rate with the four ports in step.
      "refill": begin
        for (int rate = 32; rate >= 25; rate -= 7) begin
          for (int length = 2064; length <= 2100; length++) begin
            for (int offset = -2; offset <= 2; offset++) refill_trial(rate, length, offset);
          end
        end
        wait_idle(20000);
        finish_checks(1'b0);
        report_refill();
        expect_true(refill_started[4] != 0, "no next frame four cycles after the take");
        expect_true(refill_started[2] == 0, "a next frame two cycles after the take");
      end

      // As refill, with the take in the last beat of a 2,057 to 2,063-byte
      // frame and the next frame two columns later, which can be two cycles
      // at line rate too
      "refill_next_two": begin
        for (int rate = 32; rate >= 25; rate -= 7) begin
          for (int length = 2057; length <= 2063; length++) begin
            for (int trial = 0; trial < 8; trial++) refill_trial(rate, length, 0);
          end
        end
        wait_idle(20000);
        finish_checks(1'b0);
        report_refill();
        expect_true(refill_started[2] != 0, "no next frame two cycles after the take");
      end

      // Minimum frames on ports 1 to 3 and 20% of 2,057 to 2,100-byte frames
      // on port 0, all at line rate, then the same with m_axis held for 2 us,
      // so that the pool refills two registers per cycle down to its last
      // pages
      "refill_stress": begin
        int drops_free;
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
          if (round == 0) begin
            int no_prefetch;
            int no_reserve;
            drops_free  = stat_drops;
            no_prefetch = 0;
            no_reserve  = 0;
            foreach (sent[i]) begin
              if (sent[i].dropped && !sent[i].start_prefetch) no_prefetch++;
              if (sent[i].dropped && sent[i].start_free < sent[i].start_reserve) no_reserve++;
            end
            $display("FIGURE refill_stress_refused_without_prefetch %0d", no_prefetch);
            $display("FIGURE refill_stress_refused_at_reserve %0d of %0d", no_reserve, stat_drops);
            expect_true(no_prefetch == 0, $sformatf("%0d starts refused for an empty prefetch register", no_prefetch));
          end
        end
        finish_checks(1'b1);
        expect_true(stat_drops > drops_free, "no start refused while m_axis was held");
        $display("FIGURE refill_all_empty_cycles %0d", all_empty_cycles);
        $display("FIGURE refill_wait_max %0d", refill_wait_max);
        expect_true(all_empty_cycles != 0, "no cycle with every prefetch register empty");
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

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
