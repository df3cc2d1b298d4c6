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
  endclass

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
    flush_queue.push_back(fl);
    if (fl.merged) expect_chain(chain);
    else expect_single(chain[0]);
    chain.delete();
  endfunction

  // Directed page placement: frames are held without a flush, either all of
  // them or those in the target pages
  bit     hold_all = 1'b0;
  bit     hold_targets = 1'b0;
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
        flush_queue.push_back(fl);
        expect_single(f);
        held_frames.delete(i);
        held_pages.delete(i);
        return;
      end
    end
    $display("BENCH ERROR no held frame in page %0d", page);
    errors++;
  endfunction

  // Every stored word of a frame must be in its bank by the edge at which
  // its descriptor is taken, so it is compared one cycle later.
  frame_c  bank_checks [$];
  int      bank_check_pages [$];
  longint  bank_check_due [$];
  int      bank_words_checked = 0;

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

  function automatic void check_banks(frame_c f, int first_page);
    int stored;
    int words;
    int second_page;
    stored      = f.len - 8;
    words       = (stored + 31) / 32;
    second_page = int'(dut.u_records.record_second_page[first_page]);
    for (int w = 0; w < words; w++) begin
      int page;
      logic [255:0] word;
      page = (w < 64) ? first_page : second_page;
      word = bank_word((page + w) % 8, page * 8 + (w % 64) / 8);
      for (int i = 0; i < 32 && 32 * w + i < stored; i++) begin
        if (word[8*i +: 8] !== f.bytes[32 * w + i + 8]) begin
          $display("BENCH ERROR frame %0d word %0d (page %0d) not in its bank when the descriptor was taken",
                   f.id, w, page);
          errors++;
          return;
        end
      end
      bank_words_checked++;
    end
  endfunction

  always @(posedge clk) begin
    while (bank_checks.size() != 0 && bank_check_due[0] <= cycle) begin
      check_banks(bank_checks.pop_front(), bank_check_pages.pop_front());
      void'(bank_check_due.pop_front());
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
          bank_checks.push_back(f);
          bank_check_pages.push_back(page);
          bank_check_due.push_back(cycle + 1);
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
          end else if (hold_all || (hold_targets && is_target(page) && !target_held[page])) begin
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
            flush_queue.push_back(fl);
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
        if (last_start[p] != null) last_start[p].dropped = 1'b1;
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
      take_descriptor();
      drive_flush();
      drive_ports();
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
    if (frames_received != 0 && bank_words_checked == 0) begin
      $display("BENCH ERROR no stored word was checked in the banks");
      errors++;
    end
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
    bank_checks.delete();
    bank_check_pages.delete();
    bank_check_due.delete();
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
    end
    @(negedge clk);
    rst_n = 1'b1;
    drive_ports();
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
      "urgent": begin
        for (int trial = 0; trial < 16; trial++) begin
          int limit;
          int missing;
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
          foreach (held_pages[i]) if (is_target(held_pages[i])) target_held[held_pages[i]] = 1'b1;
          for (int page = 0; page < 32; page++) begin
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
          for (int round = 0; round < 10; round++) begin
            missing = 0;
            foreach (target_order[i]) if (!target_held[target_order[i]]) missing++;
            if (missing == 0) break;
            for (int p = 0; p < 4; p++) queue_tcp(p, 40 + p, 6, 1'b0);
            repeat (100) @(posedge clk);
          end
          if (missing != 0) begin
            $display("BENCH ERROR trial %0d: %0d target pages not reached", trial, missing);
            errors++;
          end
          hold_targets = 1'b0;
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
