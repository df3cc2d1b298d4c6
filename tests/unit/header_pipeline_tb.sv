// ---------------------------------------------------------------------------
// header_pipeline_tb.sv
// Header pipeline unit testbench with merge reference
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module header_pipeline_tb;

  import hp_pkg::KIND_FRAME;
  import hp_pkg::KIND_PRESSURE;
  import hp_pkg::KIND_TIMEOUT;

  localparam int PAGES        = 32;
  localparam int RESERVE      = 8;
  localparam int LOW          = 16;
  localparam int INSTALL      = 18;
  localparam int SIZE_LIMIT   = 16384;
  localparam int TAG_ENTRIES  = 4;
  localparam int MAX_CYCLES   = 400000;

  localparam int C_SIZE       = 0;
  localparam int C_GAP        = 1;
  localparam int C_NONMERGE   = 2;
  localparam int C_PRESSURE   = 3;
  localparam int C_TIMEOUT    = 4;
  localparam int C_OWN        = 5;

  // =========================================================================
  // Clock, reset and ports
  // =========================================================================
  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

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
  logic [5:0]   pages_free;
  logic [5:0]   pages_returning;
  logic [5:0]   flush_pages;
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
  logic [15:0]  cfg_flow_timeout;
  logic         stat_flush_size;
  logic         stat_flush_gap;
  logic         stat_flush_nonmerge;
  logic         stat_flush_pressure;
  logic         stat_flush_timeout;

  header_pipeline u_dut (
    .core_clk            (clk),
    .core_rst_n          (rst_n),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_page           (desc_page),
    .desc_len            (desc_len),
    .desc_tcp            (desc_tcp),
    .desc_mergeable      (desc_mergeable),
    .desc_saddr          (desc_saddr),
    .desc_daddr          (desc_daddr),
    .desc_sport          (desc_sport),
    .desc_dport          (desc_dport),
    .desc_seq            (desc_seq),
    .desc_ack            (desc_ack),
    .desc_window         (desc_window),
    .desc_psh            (desc_psh),
    .desc_pay_len        (desc_pay_len),
    .desc_pay_sum        (desc_pay_sum),
    .pages_free          (pages_free),
    .pages_returning     (pages_returning),
    .flush_pages         (flush_pages),
    .link_valid          (link_valid),
    .link_prev           (link_prev),
    .link_next           (link_next),
    .flush_valid         (flush_valid),
    .flush_ready         (flush_ready),
    .flush_head          (flush_head),
    .flush_frames        (flush_frames),
    .flush_merged        (flush_merged),
    .flush_pay_len       (flush_pay_len),
    .flush_pay_sum       (flush_pay_sum),
    .flush_ack           (flush_ack),
    .flush_window        (flush_window),
    .flush_psh           (flush_psh),
    .flush_port          (flush_port),
    .cfg_flow_timeout    (cfg_flow_timeout),
    .stat_flush_size     (stat_flush_size),
    .stat_flush_gap      (stat_flush_gap),
    .stat_flush_nonmerge (stat_flush_nonmerge),
    .stat_flush_pressure (stat_flush_pressure),
    .stat_flush_timeout  (stat_flush_timeout)
  );

  // =========================================================================
  // Records
  // =========================================================================
  typedef struct packed {
    int        id;
    int        port;
    int        page;
    int        page2;
    int        len;
    bit        tcp;
    bit        mergeable;
    bit [31:0] saddr;
    bit [31:0] daddr;
    bit [15:0] sport;
    bit [15:0] dport;
    bit [31:0] seq;
    bit [31:0] ack;
    bit [15:0] window;
    bit        psh;
    int        pay_len;
    bit [15:0] pay_sum;
  } desc_t;

  typedef struct {
    int        head;
    int        frames;
    int        pay_len;
    bit [15:0] pay_sum;
    bit [31:0] ack;
    bit [15:0] window;
    bit        psh;
    int        port;
    int        cause;
    int        pages [24];
  } flush_rec_t;

  typedef struct {
    int prev;
    int next;
  } link_rec_t;

  // A candidate is a frame of a flow that is not resident, read no tag and
  // met no page shortage, so that tag room alone decides its install
  typedef struct {
    bit        keyed;
    int        index;
    bit        valid;
    int        pages;
    bit        candidate;
    bit        room;
    int        id;
    int        entries;
    int        in_flight;
  } commit_t;

  // Generator flows
  typedef struct packed {
    bit [31:0] saddr;
    bit [31:0] daddr;
    bit [15:0] sport;
    bit [15:0] dport;
    bit [31:0] seq;
  } flow_key_t;

  // =========================================================================
  // Reference hash, written from the interface description
  // =========================================================================
  function automatic bit [31:0] rotl32(bit [31:0] x, int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic bit [7:0] rotl8(bit [7:0] x, int n);
    return (x << n) | (x >> (8 - n));
  endfunction

  function automatic bit [31:0] ref_tag(flow_key_t k);
    return k.saddr ^ rotl32(k.daddr, 11) ^ rotl32({k.sport, k.dport}, 22);
  endfunction

  function automatic bit [7:0] ref_index(flow_key_t k);
    bit [31:0] mix;
    mix = rotl32(k.saddr, 7) ^ rotl32(k.daddr, 19) ^ {k.dport, k.sport};
    return mix[7:0] ^ mix[15:8] ^ mix[23:16] ^ mix[31:24] ^ rotl8(k.saddr[31:24], 5);
  endfunction

  // =========================================================================
  // Payload bytes and sums
  // =========================================================================
  function automatic bit [7:0] payload_byte(int id, int j);
    bit [31:0] h;
    h = id * 32'h9e3779b1 + j * 32'h85ebca6b;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    return h[23:16];
  endfunction

  function automatic bit [15:0] fold(longint unsigned s);
    while (s >> 16 != 0) begin
      s = (s & 64'hffff) + (s >> 16);
    end
    return s[15:0];
  endfunction

  function automatic bit [15:0] frame_sum(int id, int length);
    longint unsigned s;
    s = 0;
    for (int j = 0; j < length; j++) begin
      s += (j % 2 == 0) ? {payload_byte(id, j), 8'h00} : {8'h00, payload_byte(id, j)};
    end
    return fold(s);
  endfunction

  // =========================================================================
  // Test bench state
  // =========================================================================
  string       test_name;
  bit          trace;
  int          errors = 0;
  longint      cycle = 0;
  bit          running = 0;

  desc_t       port_queue [4][$];
  desc_t       granted [$];
  bit [3:0]    taken;
  int          next_id = 1;
  int          offer_port = 0;

  // Every page has one user: 0 on the free list, -1 when set aside by a
  // test, else the id of the frame that holds it until egress frees it
  int          free_list [$];
  int          page_user [PAGES];
  int          second_page [PAGES];
  int          held_pages [$];
  int          egress_delay = 2;
  int          ready_percent = 100;
  longint      egress_hold_until = 0;
  typedef struct {
    longint due;
    int     page;
  } release_t;
  release_t    releases [$];

  // Reference flow table
  bit          m_valid   [256];
  bit [31:0]   m_tag     [256];
  int          m_head    [256];
  int          m_tail    [256];
  int          m_frames  [256];
  int          m_len     [256];
  longint unsigned m_sum [256];
  bit [31:0]   m_next    [256];
  bit [31:0]   m_ack     [256];
  bit [15:0]   m_window  [256];
  bit          m_psh     [256];
  int          m_port    [256];
  int          m_pages   [256];
  longint      m_install [256];
  int          m_chain   [256][24];

  bit          c_valid   [256];
  bit          s1_reads [$];
  commit_t     commits [$];

  flush_rec_t  expect_flush [$];
  link_rec_t   expect_link [$];
  int          link_next_of [PAGES];

  int          pf_previous = PAGES;
  int          pr_previous = 0;

  // Pages of flushed datagrams not yet returned, counted as the page store
  // counts them. flush_pages is added a cycle later, and every page back in
  // the free list is taken off.
  int          returning = 0;
  int          op_pages;
  longint      flush_pages_total = 0;
  longint      pages_flushed_total = 0;
  int          decision_id = -1;
  int          decision_free;
  int          decision_returning;
  bit          decision_install;
  int          pressure_free = -1;
  int          pressure_returning = -1;

  // Counters
  int          model_cause [6];
  int          seen_cause [5];
  int          n_append, n_install, n_restart, n_own, n_conflict, n_retire_read;
  int          n_hold, n_grants, n_refused;
  int          max_tag_buffer;
  int          n_no_room, n_room_installs;
  int          n_full_runs;
  int          max_flush_fill, max_patch_fill, max_pages_used;
  int          n_stage_stalls;
  int          s3_pushed_previous;
  int          distance_seen [8];
  longint      last_x_s1 = -1;
  int          x_index = -1;
  bit          check_victim = 0;
  longint      pressure_takes [$];
  int          n_pressure_ops, n_timeout_ops;
  int          n_flushes_seen;
  int          current_timeout = 16'hffff;
  longint      timeout_changed = 0;

  // Stage registers of the previous cycle
  bit          last_s1_valid, last_s1_kept, last_s2_valid, last_s3_valid, last_s4_valid;
  hp_pkg::op_t last_s1_op, last_s2_op;
  int          last_s3_index, last_s4_index;

  // Reference tag write buffer. An install pushes its tag as it leaves S5,
  // and one entry drains in every cycle in which S1 does not read the tag
  // table. S1's read is known once its operation has reached S2.
  int          tag_entries;
  bit          install_s3, install_s4, install_s5;
  bit          last_s1_read;
  bit          last_s1_new;
  int          last_s1_entries;
  int          new_run;
  bit          new_run_full;

  // =========================================================================
  // Helpers
  // =========================================================================
  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic int take_page(int user);
    int page;
    page = free_list.pop_front();
    if (page_user[page] != 0) begin
      fail($sformatf("page %0d on the free list is still held by %0d", page, page_user[page]));
    end
    page_user[page] = user;
    return page;
  endfunction

  function automatic void return_page(int page);
    if (page_user[page] == 0) begin
      fail($sformatf("page %0d returned while free", page));
    end
    page_user[page] = 0;
    free_list.push_back(page);
  endfunction

  // Move a free page to the head of the free list, so that the next frame
  // offered starts on it
  function automatic void put_first(int page);
    foreach (free_list[i]) begin
      if (free_list[i] == page) begin
        free_list.delete(i);
        free_list.push_front(page);
        return;
      end
    end
    fail($sformatf("page %0d is not free", page));
  endfunction

  function automatic flow_key_t key_of(desc_t d);
    flow_key_t k;
    k.saddr = d.saddr;
    k.daddr = d.daddr;
    k.sport = d.sport;
    k.dport = d.dport;
    k.seq   = 0;
    return k;
  endfunction

  // Stored bytes are the frame less its first eight bytes
  function automatic int count_pages(int pay_len);
    return (46 + pay_len > 2048) ? 2 : 1;
  endfunction

  // =========================================================================
  // Cycle step: drive inputs for one cycle
  // =========================================================================
  task automatic drive_inputs();
    desc_valid = '0;
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() != 0) begin
        desc_t d;
        d = port_queue[p][0];
        desc_valid[p]              = 1'b1;
        desc_page[5*p +: 5]        = 5'(d.page);
        desc_len[12*p +: 12]       = 12'(d.len);
        desc_tcp[p]                = d.tcp;
        desc_mergeable[p]          = d.mergeable;
        desc_saddr[32*p +: 32]     = d.saddr;
        desc_daddr[32*p +: 32]     = d.daddr;
        desc_sport[16*p +: 16]     = d.sport;
        desc_dport[16*p +: 16]     = d.dport;
        desc_seq[32*p +: 32]       = d.seq;
        desc_ack[32*p +: 32]       = d.ack;
        desc_window[16*p +: 16]    = d.window;
        desc_psh[p]                = d.psh;
        desc_pay_len[12*p +: 12]   = 12'(d.pay_len);
        desc_pay_sum[16*p +: 16]   = d.pay_sum;
      end else begin
        desc_page[5*p +: 5]        = 5'($urandom);
        desc_saddr[32*p +: 32]     = $urandom;
        desc_seq[32*p +: 32]       = $urandom;
      end
    end
    pages_free      = 6'(free_list.size());
    pages_returning = 6'(returning);
    flush_ready     = (cycle >= egress_hold_until) && ($urandom_range(99) < ready_percent);
  endtask

  task automatic tick();
    drive_inputs();
    @(posedge clk);
    #0.1;
    cycle++;
    for (int p = 0; p < 4; p++) begin
      if (taken[p]) begin
        void'(port_queue[p].pop_front());
      end
    end
    taken = '0;
    for (int i = releases.size() - 1; i >= 0; i--) begin
      if (releases[i].due <= cycle) begin
        return_page(releases[i].page);
        releases.delete(i);
        returning--;
      end
    end
    if (returning < 0) begin
      fail("more pages returned than flush_pages reported");
      returning = 0;
    end
    if (cycle > MAX_CYCLES) begin
      fail("watchdog");
      finish_test();
    end
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  // Offer a frame: take pages as the page store does, waiting while the
  // pool is down to its reserve.
  task automatic offer(flow_key_t k, int pay_len, bit tcp, bit mergeable, bit [31:0] seq, int port = -1);
    desc_t d;
    int    guard;
    guard = 0;
    while (free_list.size() <= RESERVE) begin
      tick();
      guard++;
      if (guard > 20000) begin
        fail("no page returned");
        finish_test();
      end
    end
    d.id        = next_id++;
    d.port      = (port < 0) ? offer_port : port;
    offer_port  = (offer_port + 1) % 4;
    d.page      = take_page(d.id);
    d.page2     = -1;
    if (count_pages(pay_len) == 2) begin
      d.page2 = take_page(d.id);
    end
    second_page[d.page] = d.page2;
    d.len       = 46 + pay_len;
    d.tcp       = tcp;
    d.mergeable = mergeable;
    d.saddr     = k.saddr;
    d.daddr     = k.daddr;
    d.sport     = k.sport;
    d.dport     = k.dport;
    d.seq       = seq;
    d.ack       = $urandom;
    d.window    = 16'($urandom);
    d.psh       = 1'($urandom);
    d.pay_len   = pay_len;
    d.pay_sum   = frame_sum(d.id, pay_len);
    port_queue[d.port].push_back(d);
  endtask

  // Flows live in one table and are named by number. Verilator 5.046 loses
  // a local array element passed by variable index to an inout argument of
  // a task that waits, so no flow is passed by reference.
  flow_key_t flows [2048];

  function automatic void new_flow(int n);
    flows[n].saddr = 32'h0a000001 + n * 32'h00010003;
    flows[n].daddr = 32'hc0a80001 + (n % 7);
    flows[n].sport = 16'(40000 + n);
    flows[n].dport = 16'(80 + (n % 3));
    flows[n].seq   = $urandom;
  endfunction

  // Offer the next in-order frame of a flow
  task automatic send(int n, int pay_len, bit mergeable = 1'b1);
    flow_key_t k;
    k = flows[n];
    offer(k, pay_len, 1'b1, mergeable, k.seq);
    flows[n].seq = k.seq + pay_len;
  endtask

  task automatic send_other(int n, int pay_len);
    offer(flows[n], pay_len, 1'b0, 1'b0, 0);
  endtask

  task automatic set_timeout(int t);
    cfg_flow_timeout = 16'(t);
    current_timeout  = t;
    timeout_changed  = cycle;
  endtask

  // =========================================================================
  // Reference model, applied as each operation passes S3
  // =========================================================================
  function automatic void chain_add_bytes(int index, int id, int length);
    for (int j = 0; j < length; j++) begin
      int pos;
      pos = m_len[index] + j;
      m_sum[index] += (pos % 2 == 0) ? {payload_byte(id, j), 8'h00} : {8'h00, payload_byte(id, j)};
    end
    m_len[index] += length;
  endfunction

  function automatic void chain_start(int index, desc_t d, bit [31:0] tag);
    m_valid[index]   = 1'b1;
    m_tag[index]     = tag;
    m_head[index]    = d.page;
    m_tail[index]    = d.page;
    m_frames[index]  = 1;
    m_len[index]     = 0;
    m_sum[index]     = 0;
    chain_add_bytes(index, d.id, d.pay_len);
    m_next[index]    = d.seq + d.pay_len;
    m_ack[index]     = d.ack;
    m_window[index]  = d.window;
    m_psh[index]     = d.psh;
    m_port[index]    = d.port;
    m_pages[index]   = (d.page2 >= 0) ? 2 : 1;
    m_install[index] = cycle;
    m_chain[index][0] = d.page;
  endfunction

  function automatic void chain_append(int index, desc_t d);
    m_tail[index] = d.page;
    m_chain[index][m_frames[index]] = d.page;
    m_frames[index]++;
    chain_add_bytes(index, d.id, d.pay_len);
    m_next[index]   = d.seq + d.pay_len;
    m_ack[index]    = d.ack;
    m_window[index] = d.window;
    m_psh[index]    = d.psh;
    m_pages[index] += (d.page2 >= 0) ? 2 : 1;
  endfunction

  function automatic void expect_chain(int index, int cause);
    flush_rec_t f;
    f.head    = m_head[index];
    f.frames  = m_frames[index];
    f.pay_len = m_len[index];
    f.pay_sum = fold(m_sum[index]);
    f.ack     = m_ack[index];
    f.window  = m_window[index];
    f.psh     = m_psh[index];
    f.port    = m_port[index];
    f.cause   = cause;
    for (int i = 0; i < 24; i++) begin
      f.pages[i] = (i < m_frames[index]) ? m_chain[index][i] : -1;
    end
    expect_flush.push_back(f);
    model_cause[cause]++;
    op_pages += m_pages[index];
  endfunction

  function automatic void expect_own(desc_t d);
    flush_rec_t f;
    f.head    = d.page;
    f.frames  = 1;
    f.pay_len = d.pay_len;
    f.pay_sum = d.pay_sum;
    f.ack     = d.ack;
    f.window  = d.window;
    f.psh     = d.psh;
    f.port    = d.port;
    f.cause   = C_OWN;
    for (int i = 0; i < 24; i++) begin
      f.pages[i] = (i == 0) ? d.page : -1;
    end
    expect_flush.push_back(f);
    n_own++;
    op_pages += (d.page2 >= 0) ? 2 : 1;
  endfunction

  function automatic int max_resident_pages();
    int best;
    best = 0;
    for (int i = 0; i < 256; i++) begin
      if (m_valid[i] && m_pages[i] > best) begin
        best = m_pages[i];
      end
    end
    return best;
  endfunction

  task automatic reference_frame(desc_t d, bit tag_read, int pf_seen, int pr_seen, int dut_index,
                                 int entries, int in_flight);
    flow_key_t k;
    int        index;
    bit [31:0] tag;
    bit        resident;
    bit        hit;
    commit_t   c;

    c.keyed     = d.tcp;
    c.index     = 0;
    c.valid     = 0;
    c.candidate = 0;
    c.room      = 0;
    c.id        = d.id;
    c.entries   = entries;
    c.in_flight = in_flight;
    op_pages = 0;
    decision_id        = d.id;
    decision_free      = pf_seen;
    decision_returning = pr_seen;
    decision_install   = 1'b0;
    if (!d.tcp) begin
      expect_own(d);
      c.pages = op_pages;
      commits.push_back(c);
      return;
    end

    k        = key_of(d);
    index    = ref_index(k);
    tag      = ref_tag(k);
    resident = m_valid[index];
    hit      = resident && m_tag[index] == tag;
    if (trace) begin
      $display("TRACE cycle %0d frame %0d page %0d index %0d seq %h len %0d merge %0d resident %0d hit %0d next %h read %0d free %0d tags %0d+%0d",
               cycle, d.id, d.page, index, d.seq, d.pay_len, d.mergeable, resident, hit, m_next[index], tag_read, pf_seen,
               entries, in_flight);
    end
    if (dut_index != index) begin
      fail($sformatf("frame %0d reached S3 with index %0d, reference hash gives %0d", d.id, dut_index, index));
    end

    if (!d.mergeable) begin
      if (hit) begin
        expect_chain(index, C_NONMERGE);
        m_valid[index] = 1'b0;
      end
      expect_own(d);
    end else if (hit) begin
      if (d.seq != m_next[index]) begin
        expect_chain(index, C_GAP);
        chain_start(index, d, tag);
        n_restart++;
      end else if (m_len[index] + d.pay_len > SIZE_LIMIT) begin
        expect_chain(index, C_SIZE);
        chain_start(index, d, tag);
        n_restart++;
      end else begin
        expect_link.push_back('{prev: m_tail[index], next: d.page});
        chain_append(index, d);
        n_append++;
      end
    end else if (resident) begin
      expect_own(d);
      n_conflict++;
    end else if (tag_read || pf_seen + pr_seen <= INSTALL) begin
      if (tag_read) begin
        n_retire_read++;
      end
      expect_own(d);
    end else begin
      c.candidate = 1'b1;
      c.room      = entries + in_flight < TAG_ENTRIES;
      if (c.room) begin
        chain_start(index, d, tag);
        n_install++;
        decision_install = 1'b1;
        install_s3       = 1'b1;
      end else begin
        expect_own(d);
      end
    end
    c.index = index;
    c.valid = m_valid[index];
    c.pages = op_pages;
    commits.push_back(c);
  endtask

  task automatic reference_maintenance(int kind, int index, int head);
    commit_t c;
    c.keyed = 1'b1;
    c.index = index;
    op_pages = 0;
    if (m_valid[index] && m_head[index] == head) begin
      if (kind == KIND_PRESSURE) begin
        n_pressure_ops++;
        if (check_victim && m_pages[index] != max_resident_pages()) begin
          fail($sformatf("pressure flush of a chain of %0d pages, largest holds %0d", m_pages[index], max_resident_pages()));
        end
        expect_chain(index, C_PRESSURE);
      end else begin
        longint age;
        n_timeout_ops++;
        age = cycle - m_install[index];
        if (cycle - timeout_changed > 64 && age < longint'(current_timeout) * 896 - 8) begin
          fail($sformatf("timeout flush at age %0d cycles, timeout %0d", age, current_timeout));
        end
        expect_chain(index, C_TIMEOUT);
      end
      m_valid[index] = 1'b0;
    end
    c.valid = m_valid[index];
    c.pages = op_pages;
    commits.push_back(c);
  endtask

  // =========================================================================
  // Monitor, mid-cycle
  // =========================================================================
  always @(negedge clk) begin
    if (running) begin
      monitor();
    end
  end

  task automatic monitor();
    int granted_ports;
    int fill;
    int pushed_before;
    int s3_pushed;
    bit s1_advanced;
    bit drained;

    // Grants and refusals
    granted_ports = 0;
    for (int p = 0; p < 4; p++) begin
      if (desc_valid[p] && desc_ready[p]) begin
        desc_t d;
        d = port_queue[p][0];
        if (page_user[d.page] != d.id || (d.page2 >= 0 && page_user[d.page2] != d.id)) begin
          fail($sformatf("frame %0d granted with pages %0d and %0d that it does not hold", d.id, d.page, d.page2));
        end
        granted.push_back(d);
        taken[p] = 1'b1;
        granted_ports++;
      end
      if (desc_ready[p] && !desc_valid[p]) begin
        fail("desc_ready without desc_valid");
      end
    end
    if (granted_ports > 1) begin
      fail("more than one descriptor taken in a cycle");
    end
    n_grants += granted_ports;
    if (desc_valid != 0 && granted_ports == 0) begin
      n_refused++;
      fail("descriptor offered at S0 not taken");
    end

    // Every stage passes its operation on in the next cycle, S1 included
    s1_advanced = last_s1_valid && u_dut.s2_valid && u_dut.s2_op == last_s1_op;
    if (last_s1_valid && !s1_advanced) begin
      n_hold++;
      stage_stall(last_s1_kept ? "S1 held for a second cycle" : "S1 held its operation");
    end else if (!last_s1_valid && u_dut.s2_valid) begin
      stage_stall("S2 holds an operation that S1 did not");
    end
    last_s1_kept = last_s1_valid && !s1_advanced;
    if (last_s2_valid != u_dut.s3_valid || (last_s2_valid && u_dut.s3_op != last_s2_op)) begin
      stage_stall("S3 does not hold the operation that S2 held");
    end
    if (last_s3_valid != u_dut.s4_valid || (last_s3_valid && int'(u_dut.s4_index) != last_s3_index)) begin
      stage_stall("S4 does not hold the operation that S3 held");
    end
    if (last_s4_valid != u_dut.s5_valid || (last_s4_valid && int'(u_dut.s5_index) != last_s4_index)) begin
      stage_stall("S5 does not hold the operation that S4 held");
    end
    last_s1_valid = u_dut.s1_valid;
    last_s1_op    = u_dut.s1_op;
    last_s2_valid = u_dut.s2_valid;
    last_s2_op    = u_dut.s2_op;
    last_s3_valid = u_dut.s3_valid;
    last_s3_index = int'(u_dut.s3_op.index);
    last_s4_valid = u_dut.s4_valid;
    last_s4_index = int'(u_dut.s4_index);

    // Flush queue fill. Datagrams decided in S3 last cycle are still in S4.
    fill = int'(u_dut.u_flush_queue.count);
    if (fill != expect_flush.size() - s3_pushed_previous) begin
      fail($sformatf("flush queue holds %0d datagrams, reference %0d", fill, expect_flush.size() - s3_pushed_previous));
    end
    max_flush_fill = (fill > max_flush_fill) ? fill : max_flush_fill;
    if (int'(u_dut.u_flush_queue.patch_count) > max_patch_fill) begin
      max_patch_fill = int'(u_dut.u_flush_queue.patch_count);
    end
    if (PAGES - free_list.size() - held_pages.size() > max_pages_used) begin
      max_pages_used = PAGES - free_list.size() - held_pages.size();
    end
    if (u_dut.take_pressure) begin
      if (pf_previous > LOW) begin
        fail($sformatf("pressure flush taken while %0d pages were free", pf_previous));
      end
      pressure_takes.push_back(cycle);
      pressure_free      = pf_previous;
      pressure_returning = pr_previous;
    end
    if (trace && cycle % 50 == 0) begin
      $display("TRACE cycle %0d free %0d victim %0d busy %0d chosen %0d request %0d residents %0d",
               cycle, pages_free, u_dut.u_flow_table.victim_valid, u_dut.u_flow_table.pressure_busy,
               |u_dut.u_flow_table.chosen, u_dut.u_flow_table.pressure_request, resident_count());
    end
    // Tag buffer entries in this cycle, from last cycle's push and drain
    drained = tag_entries > 0 && !(last_s1_read && s1_advanced);
    if (install_s5 && tag_entries >= TAG_ENTRIES) begin
      fail($sformatf("tag write pushed into a full buffer of %0d entries", tag_entries));
    end
    tag_entries = tag_entries + int'(install_s5) - int'(drained);
    install_s5  = install_s4;
    install_s4  = install_s3;
    install_s3  = 1'b0;
    if (int'(u_dut.u_tag_buffer.count) != tag_entries) begin
      fail($sformatf("tag write buffer holds %0d entries, reference %0d", u_dut.u_tag_buffer.count, tag_entries));
    end
    max_tag_buffer = (tag_entries > max_tag_buffer) ? tag_entries : max_tag_buffer;

    // S1 reads, recorded once the operation has moved to S2
    if (u_dut.s2_valid) begin
      s1_reads.push_back(last_s1_read && s1_advanced);
      if (x_index >= 0 && u_dut.s2_op.kind == KIND_FRAME && u_dut.s2_op.keyed && int'(u_dut.s2_op.index) == x_index) begin
        if (last_x_s1 >= 0 && cycle - last_x_s1 < 8) begin
          distance_seen[cycle - last_x_s1]++;
        end
        last_x_s1 = cycle;
      end
    end

    // Runs of frames at free indexes, counted from a full buffer
    if (u_dut.s2_valid && last_s1_new) begin
      if (new_run == 0) begin
        new_run_full = (last_s1_entries == TAG_ENTRIES);
      end
      new_run++;
      if (new_run == 5 && new_run_full) begin
        n_full_runs++;
      end
    end else begin
      new_run = 0;
    end

    // S1 against the committed valid bits
    last_s1_read    = u_dut.s1_valid && u_dut.s1_op.kind == KIND_FRAME && u_dut.s1_op.keyed && c_valid[u_dut.s1_op.index];
    last_s1_new     = u_dut.s1_valid && u_dut.s1_op.kind == KIND_FRAME && u_dut.s1_op.keyed && !c_valid[u_dut.s1_op.index];
    last_s1_entries = tag_entries;

    // S3 decisions
    pushed_before = expect_flush.size();
    if (u_dut.s3_valid) begin
      bit tag_read;
      if (s1_reads.size() == 0) begin
        fail("S3 operation with no S1 record");
      end else begin
        tag_read = s1_reads.pop_front();
      end
      if (u_dut.s3_op.kind == KIND_FRAME) begin
        if (granted.size() == 0) begin
          fail("S3 frame with no granted descriptor");
        end else begin
          reference_frame(granted.pop_front(), tag_read, pf_previous, pr_previous, int'(u_dut.s3_op.index),
                          tag_entries, int'(install_s4) + int'(install_s5));
        end
      end else begin
        reference_maintenance(int'(u_dut.s3_op.kind), int'(u_dut.s3_op.index), int'(u_dut.s3_op.frame.page));
      end
    end

    s3_pushed = expect_flush.size() - pushed_before;

    // S5 write-back commits and the pages they flush
    if (u_dut.s5_valid) begin
      if (commits.size() == 0) begin
        fail("S5 operation with no commit record");
      end else begin
        commit_t c;
        c = commits.pop_front();
        if (c.keyed) begin
          c_valid[c.index] = c.valid;
        end
        if (int'(flush_pages) != c.pages) begin
          fail($sformatf("flush_pages %0d at S5, reference %0d", flush_pages, c.pages));
        end

        // A new flow is installed, with no pages flushed, exactly when its
        // tag had room at S3
        if (c.candidate) begin
          if (flush_pages == 6'd0 && !c.room) begin
            fail($sformatf("frame %0d of a new flow installed with %0d tags buffered and %0d installs in S4 and S5",
                           c.id, c.entries, c.in_flight));
          end else if (flush_pages != 6'd0 && c.room) begin
            fail($sformatf("frame %0d of a new flow sent alone with %0d tags buffered and %0d installs in S4 and S5",
                           c.id, c.entries, c.in_flight));
          end else if (flush_pages != 6'd0) begin
            n_no_room++;
          end else begin
            n_room_installs++;
          end
        end
      end
    end else if (flush_pages != 6'd0) begin
      fail($sformatf("flush_pages %0d with no operation leaving S5", flush_pages));
    end
    returning         += int'(flush_pages);
    flush_pages_total += int'(flush_pages);

    // Links
    if (link_valid) begin
      if (expect_link.size() == 0) begin
        fail($sformatf("unexpected link %0d -> %0d", link_prev, link_next));
      end else begin
        link_rec_t l;
        l = expect_link.pop_front();
        if (l.prev != int'(link_prev) || l.next != int'(link_next)) begin
          fail($sformatf("link %0d -> %0d, expected %0d -> %0d", link_prev, link_next, l.prev, l.next));
        end
        link_next_of[link_prev] = int'(link_next);
        if (trace) begin
          $display("TRACE cycle %0d link %0d -> %0d", cycle, link_prev, link_next);
        end
      end
    end

    // Flushes
    if (flush_valid && flush_ready) begin
      check_flush();
    end

    // Cause pulses
    if (int'(stat_flush_size) + int'(stat_flush_gap) + int'(stat_flush_nonmerge) +
        int'(stat_flush_pressure) + int'(stat_flush_timeout) > 1) begin
      fail("two flush causes in one cycle");
    end
    seen_cause[C_SIZE]     += int'(stat_flush_size);
    seen_cause[C_GAP]      += int'(stat_flush_gap);
    seen_cause[C_NONMERGE] += int'(stat_flush_nonmerge);
    seen_cause[C_PRESSURE] += int'(stat_flush_pressure);
    seen_cause[C_TIMEOUT]  += int'(stat_flush_timeout);

    // Page counts as the pipeline registers them
    pf_previous        = int'(pages_free);
    pr_previous        = int'(pages_returning);
    s3_pushed_previous = s3_pushed;
  endtask

  function automatic void stage_stall(string msg);
    n_stage_stalls++;
    fail(msg);
  endfunction

  task automatic check_flush();
    flush_rec_t f;
    int         page;
    n_flushes_seen++;
    if (expect_flush.size() == 0) begin
      fail($sformatf("unexpected flush of head %0d", flush_head));
      return;
    end
    f = expect_flush.pop_front();
    if (trace) begin
      $display("TRACE cycle %0d flush head %0d frames %0d cause %0d", cycle, flush_head, flush_frames, f.cause);
    end
    // Payload length and sum, acknowledge number, window and PSH are
    // defined only for a merged datagram, whose header is rewritten
    if (int'(flush_head) != f.head || int'(flush_frames) != f.frames ||
        flush_merged != (f.frames > 1) || int'(flush_port) != f.port ||
        (flush_merged && (int'(flush_pay_len) != f.pay_len || flush_pay_sum != f.pay_sum ||
                          flush_ack != f.ack || flush_window != f.window || flush_psh != f.psh))) begin
      fail($sformatf("flush head %0d frames %0d merged %0d len %0d sum %h ack %h win %h psh %0d port %0d, expected head %0d frames %0d len %0d sum %h ack %h win %h psh %0d port %0d cause %0d",
                     flush_head, flush_frames, flush_merged, flush_pay_len, flush_pay_sum, flush_ack,
                     flush_window, flush_psh, flush_port, f.head, f.frames, f.pay_len, f.pay_sum,
                     f.ack, f.window, f.psh, f.port, f.cause));
    end

    // Walk the chain as the page store would, then return its pages
    page = int'(flush_head);
    for (int i = 0; i < f.frames; i++) begin
      if (page != f.pages[i]) begin
        fail($sformatf("chain of head %0d holds page %0d at frame %0d, expected %0d", f.head, page, i, f.pages[i]));
      end
      releases.push_back('{due: cycle + egress_delay * (i + 1), page: page});
      pages_flushed_total++;
      if (second_page[page] >= 0) begin
        releases.push_back('{due: cycle + egress_delay * (i + 1), page: second_page[page]});
        pages_flushed_total++;
      end
      page = link_next_of[page];
    end
  endtask

  // =========================================================================
  // Start and end of a run
  // =========================================================================
  task automatic start();
    rst_n            = 1'b0;
    desc_valid       = '0;
    taken            = '0;
    desc_page        = '0;
    desc_len         = '0;
    desc_tcp         = '0;
    desc_mergeable   = '0;
    desc_saddr       = '0;
    desc_daddr       = '0;
    desc_sport       = '0;
    desc_dport       = '0;
    desc_seq         = '0;
    desc_ack         = '0;
    desc_window      = '0;
    desc_psh         = '0;
    desc_pay_len     = '0;
    desc_pay_sum     = '0;
    pages_free       = 6'(PAGES);
    pages_returning  = '0;
    flush_ready      = 1'b1;
    cfg_flow_timeout = 16'hffff;
    for (int p = 0; p < PAGES; p++) begin
      free_list.push_back(p);
      page_user[p]    = 0;
      second_page[p]  = -1;
      link_next_of[p] = -1;
    end
    repeat (4) @(posedge clk);
    #0.1;
    rst_n   = 1'b1;
    running = 1'b1;
    set_timeout(16'hffff);
  endtask

  function automatic int resident_count();
    int n;
    n = 0;
    for (int i = 0; i < 256; i++) begin
      n += int'(m_valid[i]);
    end
    return n;
  endfunction

  // Let every resident chain time out, then account for every page
  task automatic drain();
    int guard;
    while (held_pages.size() != 0) begin
      return_page(held_pages.pop_front());
    end
    ready_percent     = 100;
    egress_hold_until = 0;
    set_timeout(1);
    guard = 0;
    while ((resident_count() != 0 || expect_flush.size() != 0 || releases.size() != 0 ||
            port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size() != 0)
           && guard < 6000) begin
      tick();
      guard++;
    end
    ticks(20);
    if (resident_count() != 0) begin
      fail($sformatf("%0d chains still resident after their timeout", resident_count()));
    end
    if (expect_flush.size() != 0) begin
      fail($sformatf("%0d expected flushes never seen", expect_flush.size()));
    end
    if (expect_link.size() != 0) begin
      fail($sformatf("%0d expected links never seen", expect_link.size()));
    end
    if (free_list.size() != PAGES) begin
      fail($sformatf("%0d of %0d pages returned", free_list.size(), PAGES));
    end
    if (returning != 0 || flush_pages_total != pages_flushed_total) begin
      fail($sformatf("flush_pages reported %0d pages, the flushes held %0d, %0d still returning",
                     flush_pages_total, pages_flushed_total, returning));
    end
    for (int c = 0; c < 5; c++) begin
      if (seen_cause[c] != model_cause[c]) begin
        fail($sformatf("cause %0d counted %0d times, reference %0d", c, seen_cause[c], model_cause[c]));
      end
    end
  endtask

  task automatic finish_test();
    running = 1'b0;
    $display("SUMMARY test=%s cycles=%0d grants=%0d append=%0d install=%0d restart=%0d own=%0d conflict=%0d own_after_read=%0d",
             test_name, cycle, n_grants, n_append, n_install, n_restart, n_own, n_conflict, n_retire_read);
    $display("SUMMARY causes size=%0d gap=%0d nonmerge=%0d pressure=%0d timeout=%0d hold=%0d refused=%0d max_tag_buffer=%0d pages_flushed=%0d",
             model_cause[C_SIZE], model_cause[C_GAP], model_cause[C_NONMERGE], model_cause[C_PRESSURE],
             model_cause[C_TIMEOUT], n_hold, n_refused, max_tag_buffer, flush_pages_total);
    $display("SUMMARY queue max_flush_fill=%0d max_patch_fill=%0d max_pages_used=%0d stage_stalls=%0d",
             max_flush_fill, max_patch_fill, max_pages_used, n_stage_stalls);
    $display("SUMMARY tags installs=%0d no_room=%0d full_runs=%0d",
             n_room_installs, n_no_room, n_full_runs);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic require(bit condition, string what);
    if (!condition) begin
      fail($sformatf("coverage not reached: %s", what));
    end
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  // Same flow at distances 1 to 5, with other flows or idle cycles between
  task automatic test_distance();
    int pick;
    int filler;
    new_flow(0);
    x_index = int'(ref_index(flows[0]));
    for (int i = 1; i <= 8; i++) begin
      new_flow(100 + i);
      while (int'(ref_index(flows[100 + i])) == x_index) begin
        flows[100 + i].sport++;
      end
    end
    for (int round = 0; round < 8; round++) begin
      for (int d = 1; d <= 5; d++) begin
        for (int rep = 0; rep < 4; rep++) begin
          pick = $urandom_range(99);
          if (pick < 6) begin
            flows[0].seq += 1000;
            send(0, 1000 + $urandom_range(460));
          end else if (pick < 9) begin
            send(0, $urandom_range(40), 1'b0);
          end else begin
            send(0, 1000 + $urandom_range(460));
          end
          tick();
          for (int gap = 1; gap < d; gap++) begin
            pick   = $urandom_range(9);
            filler = 101 + $urandom_range(7);
            if (pick < 5) begin
              send_other(filler, 64);
            end else if (pick < 7) begin
              send(filler, 10, 1'b0);
            end else if (pick < 8) begin
              send(101 + $urandom_range(1), 64 + $urandom_range(400));
            end
            tick();
          end
        end
      end
      ticks(30);
    end
    for (int d = 1; d <= 5; d++) begin
      require(distance_seen[d] >= 4, $sformatf("distance %0d seen %0d times", d, distance_seen[d]));
    end
    require(n_append >= 100, "appends of the flow under test");
  endtask

  function automatic bit is_resident(int n);
    int index;
    index = int'(ref_index(flows[n]));
    return m_valid[index] && m_tag[index] == ref_tag(flows[n]);
  endfunction

  // Runs of five to seven new flows offered back to back, the first run
  // from an empty tag write buffer and the second from a full one. Flows 0
  // and 1 share an index and whichever is not resident reads the tag table
  // in every cycle between the runs, so the buffer does not drain there.
  task automatic test_newflows();
    int rounds;
    int length;
    int reader;
    int guard;
    int first;
    int used [$];

    rounds = 8;
    new_flow(0);
    new_flow(1);
    do begin
      flows[1].sport = 16'($urandom);
    end while (ref_index(flows[1]) != ref_index(flows[0]) || ref_tag(flows[1]) == ref_tag(flows[0]));

    for (int round = 0; round < rounds; round++) begin
      if (!is_resident(0) && !is_resident(1)) begin
        send(0, 100);
        ticks(20);
      end
      reader = is_resident(0) ? 1 : 0;

      // Flows of this round at indexes of their own
      first = 100 + 20 * round;
      used.delete();
      used.push_back(int'(ref_index(flows[0])));
      for (int n = first; n < first + 16; n++) begin
        new_flow(n);
        while (int'(ref_index(flows[n])) inside {used}) begin
          flows[n].sport++;
        end
        used.push_back(int'(ref_index(flows[n])));
      end

      // First run from an empty buffer, then reads until it is full
      length = 5 + round % 2;
      for (int n = first; n < first + length; n++) begin
        send(n, 100);
        tick();
      end
      guard = 0;
      while (tag_entries != TAG_ENTRIES && guard < 20) begin
        send(reader, 100);
        tick();
        guard++;
      end
      require(tag_entries == TAG_ENTRIES, $sformatf("round %0d: tag write buffer full after the first run", round));

      // Retire the first run with reads, then the second run while full
      for (int n = first; n < first + length; n++) begin
        if (is_resident(n)) begin
          send(n, 0, 1'b0);
          tick();
        end
      end
      send(reader, 100);
      tick();
      length = 5 + round % 3;
      for (int n = first + 8; n < first + 8 + length; n++) begin
        send(n, 100);
        tick();
      end
      for (int k = 0; k < 4; k++) begin
        send(reader, 100);
        tick();
      end
      ticks(10);
      for (int n = first + 8; n < first + 8 + length; n++) begin
        if (is_resident(n)) begin
          send(n, 0, 1'b0);
          tick();
        end
      end
      ticks(40);
    end
    require(max_tag_buffer == TAG_ENTRIES, "tag write buffer full");
    require(n_full_runs >= rounds, $sformatf("%0d runs of five new flows from a full buffer, %0d needed", n_full_runs, rounds));
    require(n_no_room >= rounds, $sformatf("%0d new flows sent alone for lack of tag room, %0d needed", n_no_room, rounds));
  endtask

  // 128 pairs of flows that share an index, alternating, one per cycle.
  // The install limit leaves about nine flows resident, each meeting its
  // partner once a round, so five rounds are run to reach 30 conflicts.
  task automatic test_collide();
    int first_of [256];
    int pairs;
    int n;
    int index;
    for (int i = 0; i < 256; i++) begin
      first_of[i] = -1;
    end
    pairs = 0;
    n = 1000;
    while (pairs < 128) begin
      new_flow(n);
      flows[n].sport = 16'($urandom);
      index = int'(ref_index(flows[n]));
      if (first_of[index] < 0) begin
        first_of[index] = n;
      end else if (first_of[index] >= 1000 && ref_tag(flows[n]) != ref_tag(flows[first_of[index]])) begin
        flows[pairs * 2]     = flows[first_of[index]];
        flows[pairs * 2 + 1] = flows[n];
        first_of[index] = 0;
        pairs++;
      end
      n++;
    end
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 256; i++) begin
        send(i, 6);
        tick();
      end
    end
    ticks(50);
    require(n_conflict >= 30, "conflicting newcomers sent alone");
    require(n_hold * 50 <= n_grants, "S1 stalls under 2% of descriptors");
  endtask

  // A new flow in every cycle
  task automatic test_allnew();
    for (int i = 0; i < 600; i++) begin
      new_flow(1000 + i);
      send(1000 + i, 6);
      tick();
    end
    ticks(50);
    require(n_install >= 10, "installs");
    require(n_own >= 200, "frames sent alone under page shortage");
    require(n_hold * 50 <= n_grants, "S1 stalls under 2% of descriptors");
  endtask

  // Gaps forward and back
  task automatic test_gap();
    int i;
    for (int f = 0; f < 4; f++) begin
      new_flow(200 + f);
    end
    for (int n = 0; n < 400; n++) begin
      i = 200 + $urandom_range(3);
      case ($urandom_range(9))
        0:       flows[i].seq += 1 + $urandom_range(3000);
        1:       flows[i].seq -= 1 + $urandom_range(500);
        default: ;
      endcase
      send(i, 1 + $urandom_range(1459));
      ticks(1 + $urandom_range(2));
    end
    ticks(50);
    require(model_cause[C_GAP] >= 40, "gap flushes");
    require(n_append >= 100, "appends between gaps");
  endtask

  // Non-mergeable and non-TCP frames among mergeable ones
  task automatic test_nonmerge();
    int i;
    for (int f = 0; f < 4; f++) begin
      new_flow(300 + f);
    end
    for (int n = 0; n < 400; n++) begin
      i = 300 + $urandom_range(3);
      case ($urandom_range(9))
        0:       send(i, $urandom_range(100), 1'b0);
        1:       send_other(i, 20 + $urandom_range(1000));
        default: send(i, 1 + $urandom_range(1459));
      endcase
      ticks(1 + $urandom_range(2));
    end
    ticks(50);
    require(model_cause[C_NONMERGE] >= 20, "non-mergeable flushes");
    require(n_append >= 100, "appends between non-mergeable frames");
  endtask

  // 16 KB limit: over by one frame, exactly 16 KB, and two-page frames
  task automatic test_size();
    new_flow(400);
    for (int n = 0; n < 25; n++) begin
      send(400, 1460);
      tick();
    end
    ticks(30);

    // Exactly 16 KB in nine pages, which waits for the next frame
    new_flow(401);
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 8; n++) begin
        send(401, 2002);
        tick();
      end
      send(401, 368);
      ticks(10);
    end
    send(401, 1);
    ticks(30);
    new_flow(402);
    for (int n = 0; n < 12; n++) begin
      send(402, 2600 + $urandom_range(500));
      tick();
    end
    ticks(50);
    require(model_cause[C_SIZE] >= 5, "size flushes");
  endtask

  // Page pressure: largest chain first, the next once the last is queued
  task automatic test_pressure();
    int     sizes [4];
    int     count_before;
    int     gap;
    longint first_take;
    sizes = '{5, 2, 1, 3};
    check_victim = 1'b1;

    // 13 pages in four chains (flow 501 has two-page frames), none flushed
    for (int i = 0; i < 4; i++) begin
      new_flow(500 + i);
      for (int n = 0; n < sizes[i]; n++) begin
        send(500 + i, (i == 1) ? 2500 : 900);
        tick();
      end
    end
    ticks(80);
    require(resident_count() == 4 && model_cause[C_PRESSURE] == 0, "four chains and no flush above 16 free pages");

    // Free pages down to 16 with egress stalled, so no page returns
    egress_delay = 400;
    while (free_list.size() > LOW) begin
      held_pages.push_back(take_page(-1));
    end
    count_before = model_cause[C_PRESSURE];
    pressure_takes.delete();
    ticks(60);
    require(model_cause[C_PRESSURE] == count_before + 4, "every chain flushed while 16 pages are free");
    require(pressure_takes.size() == 4, "one pressure operation per chain");
    for (int n = 1; n < pressure_takes.size(); n++) begin
      gap = int'(pressure_takes[n] - pressure_takes[n-1]);
      if (gap < 5 || gap > 6) begin
        fail($sformatf("pressure operations %0d cycles apart, expected 5 or 6", gap));
      end
    end

    // Egress resumes and pressure stops once more than 16 pages are free
    while (held_pages.size() != 0) begin
      return_page(held_pages.pop_front());
    end
    foreach (releases[n]) begin
      releases[n].due = cycle + 1;
    end
    egress_delay = 2;
    ticks(20);
    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < sizes[i]; n++) begin
        send(500 + i, (i == 1) ? 2500 : 900);
        tick();
      end
    end
    count_before = model_cause[C_PRESSURE];
    ticks(100);
    require(resident_count() == 4 && model_cause[C_PRESSURE] == count_before, "no pressure flush above 16 free pages");

    // One free page above the threshold, then one at it
    while (free_list.size() > LOW + 1) begin
      held_pages.push_back(take_page(-1));
    end
    ticks(50);
    require(model_cause[C_PRESSURE] == count_before, "no pressure flush at 17 free pages");
    held_pages.push_back(take_page(-1));
    pressure_takes.delete();
    first_take = cycle;
    ticks(10);
    require(model_cause[C_PRESSURE] >= count_before + 1, "pressure flush at 16 free pages");
    require(pressure_takes.size() != 0 && pressure_takes[0] - first_take <= 3, "victim ready when the threshold is crossed");

    // A new flow while pages are short is sent alone
    while (held_pages.size() != 0) begin
      return_page(held_pages.pop_front());
    end
    ticks(300);
    while (free_list.size() > LOW - 2) begin
      held_pages.push_back(take_page(-1));
    end
    count_before = n_own;
    new_flow(510);
    send(510, 500);
    ticks(20);
    require(n_own == count_before + 1, "new flow sent alone with 18 or fewer pages free or returning");
    check_victim = 1'b0;
  endtask

  // Chains cleared at S5, by head page
  longint cleared_at [PAGES];

  always @(negedge clk) begin
    if (running && u_dut.u_flow_table.clear_enable) begin
      cleared_at[u_dut.u_flow_table.clear_head] = cycle;
    end
  end

  int clear_in_flight [PAGES];

  // One trial of pressure_clear. Three chains start on chosen pages: the
  // victim of four pages at victim_page, a chain of one page at
  // victim_page ^ 4 and one of two pages. A non-mergeable frame retires
  // the one-page chain, and delay cycles later the free pages fall to 16.
  task automatic pressure_trial(int victim_page, int delay);
    int     retired_page;
    int     next_page;
    int     victim_index;
    int     retired_index;
    int     next_index;
    longint take_cycle;
    int     gap;
    int     cleared;

    retired_page = victim_page ^ 4;
    next_page    = (victim_page + 8) % PAGES;
    new_flow(1200);
    new_flow(1201);
    new_flow(1202);
    while (ref_index(flows[1201]) == ref_index(flows[1200])) begin
      flows[1201].sport++;
    end
    while (ref_index(flows[1202]) == ref_index(flows[1200]) || ref_index(flows[1202]) == ref_index(flows[1201])) begin
      flows[1202].sport++;
    end
    victim_index  = int'(ref_index(flows[1200]));
    retired_index = int'(ref_index(flows[1201]));
    next_index    = int'(ref_index(flows[1202]));

    // Chains on their pages
    put_first(next_page);
    put_first(retired_page);
    put_first(victim_page);
    send(1200, 900);
    ticks(3);
    send(1201, 900);
    ticks(3);
    send(1202, 900);
    ticks(3);
    for (int n = 0; n < 3; n++) begin
      send(1200, 900);
      ticks(3);
    end
    send(1202, 900);
    ticks(20);
    if (!(resident_count() == 3 && m_head[victim_index] == victim_page && m_head[retired_index] == retired_page &&
          m_head[next_index] == next_page && m_pages[victim_index] == 4 && m_pages[next_index] == 2)) begin
      fail($sformatf("chains at pages %0d, %0d and %0d not set up", victim_page, retired_page, next_page));
      return;
    end

    // Retire, then the threshold. The frame's own page is given back at
    // once, so that the free pages stay at 17 until the threshold.
    egress_delay = 400;
    while (free_list.size() > LOW + 1) begin
      held_pages.push_back(take_page(-1));
    end
    pressure_takes.delete();
    cleared_at[retired_page] = -1;
    send(1201, 100, 1'b0);
    return_page(held_pages.pop_front());
    ticks(delay);
    held_pages.push_back(take_page(-1));
    ticks(30);

    if (pressure_takes.size() != 2) begin
      fail($sformatf("victim page %0d, delay %0d: %0d pressure operations, expected 2",
                     victim_page, delay, pressure_takes.size()));
    end else begin
      take_cycle = pressure_takes[0];
      gap        = int'(pressure_takes[1] - take_cycle);
      cleared    = int'(cleared_at[retired_page] - take_cycle);
      if (cleared == 1 || cleared == 2) clear_in_flight[victim_page]++;
      if (gap < 5 || gap > 6) begin
        fail($sformatf("victim page %0d, chain at page %0d cleared at take + %0d: pressure operations %0d cycles apart, expected 5 or 6",
                       victim_page, retired_page, cleared, gap));
      end
    end

    // Every page back
    while (held_pages.size() != 0) begin
      return_page(held_pages.pop_front());
    end
    foreach (releases[n]) begin
      releases[n].due = cycle + 1;
    end
    egress_delay = 2;
    ticks(20);
    if (resident_count() != 0 || free_list.size() != PAGES) begin
      fail($sformatf("victim page %0d: %0d chains resident and %0d pages free after the trial",
                     victim_page, resident_count(), free_list.size()));
    end
  endtask

  // A chain cleared by a frame while a pressure flush is on its way must not
  // hold up the next pressure flush. For every victim head page the frame
  // that retires the one-page chain comes 1 to 6 cycles before the
  // threshold, so that its clear falls in each of the cycles around the
  // take.
  task automatic test_pressure_clear();
    check_victim = 1'b1;
    for (int page = 0; page < PAGES; page++) begin
      for (int delay = 1; delay <= 6; delay++) begin
        pressure_trial(page, delay);
      end
    end
    check_victim = 1'b0;
    $display("SUMMARY pressure_clear trials=%0d clear_in_flight=%0d", PAGES * 6, clear_in_flight.sum());
    for (int page = 0; page < PAGES; page++) begin
      require(clear_in_flight[page] != 0,
              $sformatf("no chain cleared one or two cycles after the take of victim page %0d", page));
    end
  endtask

  // Install limit on free and returning pages, with egress stalled so
  // that flushed pages stay returning. Page pressure looks at the free
  // pages alone.
  task automatic test_install();
    int count_before;
    int frame_id;

    egress_delay = 5000;
    send_other(800, 100);
    ticks(20);
    require(returning == 1 && free_list.size() == PAGES - 1, "one page returning");

    // 17 free and 1 returning when the frame is decided
    while (free_list.size() > INSTALL) begin
      held_pages.push_back(take_page(-1));
    end
    new_flow(801);
    send(801, 100);
    frame_id = next_id - 1;
    ticks(20);
    require(decision_id == frame_id && decision_free == 17 && decision_returning == 1 && !decision_install &&
            resident_count() == 0,
            $sformatf("new flow sent alone at 17 free and 1 returning, seen %0d and %0d, install %0d",
                      decision_free, decision_returning, decision_install));

    // 17 free and 2 returning
    return_page(held_pages.pop_front());
    new_flow(802);
    send(802, 100);
    frame_id = next_id - 1;
    ticks(20);
    require(decision_id == frame_id && decision_free == 17 && decision_returning == 2 && decision_install &&
            resident_count() == 1,
            $sformatf("new flow installed at 17 free and 2 returning, seen %0d and %0d, install %0d",
                      decision_free, decision_returning, decision_install));

    // No pressure at 17 free with nothing returning
    foreach (releases[n]) begin
      releases[n].due = cycle + 1;
    end
    ticks(2);
    while (free_list.size() > LOW + 1) begin
      held_pages.push_back(take_page(-1));
    end
    count_before = model_cause[C_PRESSURE];
    ticks(50);
    require(returning == 0 && model_cause[C_PRESSURE] == count_before && resident_count() == 1,
            "no pressure flush at 17 free and none returning");

    // Pressure at 16 free with 10 returning
    while (held_pages.size() != 0) begin
      return_page(held_pages.pop_front());
    end
    for (int n = 0; n < 10; n++) begin
      send_other(803 + n, 100);
      tick();
    end
    ticks(20);
    while (free_list.size() > LOW) begin
      held_pages.push_back(take_page(-1));
    end
    pressure_takes.delete();
    ticks(30);
    require(model_cause[C_PRESSURE] == count_before + 1 && pressure_takes.size() == 1 &&
            pressure_free == LOW && pressure_returning == 10,
            $sformatf("pressure flush at 16 free and 10 returning, seen %0d flushes at %0d free and %0d returning",
                      model_cause[C_PRESSURE] - count_before, pressure_free, pressure_returning));

    foreach (releases[n]) begin
      releases[n].due = cycle + 1;
    end
    egress_delay = 2;
  endtask

  // Timeouts at 1 and 3 units of 1,024 cycles
  task automatic test_timeout();
    longint start_cycle;
    set_timeout(1);
    for (int i = 0; i < 6; i++) begin
      new_flow(600 + i);
      send(600 + i, 300);
      ticks(150);
    end
    start_cycle = cycle;
    while (resident_count() != 0 && cycle - start_cycle < 2000) begin
      tick();
    end
    require(resident_count() == 0, "every chain timed out within 1,024 cycles of its install");
    require(model_cause[C_TIMEOUT] == 6, "six timeout flushes");

    set_timeout(3);
    for (int i = 0; i < 3; i++) begin
      new_flow(610 + i);
      send(610 + i, 300);
      tick();
    end
    start_cycle = cycle;
    for (int n = 0; n < 12; n++) begin
      send(610 + n % 3, 300);
      ticks(200);
    end
    while (resident_count() != 0 && cycle - start_cycle < 4000) begin
      tick();
    end
    require(cycle - start_cycle <= 3 * 1024 + 150, "timeout counted from the install, not the last append");
    require(model_cause[C_TIMEOUT] == 9, "nine timeout flushes");
  endtask

  // Egress held back for 300 to 600 cycles at a time while the ports send
  // short frames, frames of resident flows and gaps. The queue takes every
  // datagram that the pages allow and no stage waits for it.
  task automatic test_backlog();
    int i;
    for (int f = 0; f < 8; f++) begin
      new_flow(900 + f);
    end
    for (int round = 0; round < 6; round++) begin
      egress_hold_until = cycle + 300 + $urandom_range(300);
      while (cycle < egress_hold_until) begin
        i = 900 + $urandom_range(7);
        case ($urandom_range(9))
          0, 1, 2: send_other(i, 20 + $urandom_range(500));
          3:       send(i, $urandom_range(60), 1'b0);
          4:       flows[i].seq += 1 + $urandom_range(2000);
          5:       send(i, 2100 + $urandom_range(900));
          default: ;
        endcase
        send(i, 1 + $urandom_range(1459));
        tick();
      end
      ticks(100 + $urandom_range(200));
    end
    require(max_flush_fill >= 12, $sformatf("flush queue filled to %0d datagrams, 12 needed", max_flush_fill));
    require(max_patch_fill >= 3, $sformatf("patch queue filled to %0d entries, 3 needed", max_patch_fill));
    require(n_stage_stalls == 0, "no stage stalled");
  endtask

  // Everything mixed, with flush back-pressure and egress stalls
  task automatic test_random();
    int i;
    for (int f = 0; f < 40; f++) begin
      new_flow(700 + f);
    end

    // Four flows that share indexes with others
    for (int f = 36; f < 40; f++) begin
      do begin
        flows[700 + f].sport = 16'($urandom);
      end while (ref_index(flows[700 + f]) != ref_index(flows[700 + f - 36]));
    end
    ready_percent = 70;
    set_timeout(2);
    for (int n = 0; n < 3000; n++) begin
      i = 700 + (($urandom_range(3) == 0) ? $urandom_range(39) : $urandom_range(11));
      case ($urandom_range(39))
        0, 4:    flows[i].seq += 1 + $urandom_range(2000);
        1:       send(i, $urandom_range(60), 1'b0);
        2:       send_other(i, 20 + $urandom_range(1000));
        3:       ticks(1 + $urandom_range(20));
        5:       egress_hold_until = cycle + 20 + $urandom_range(200);
        default: ;
      endcase
      send(i, 1 + (($urandom_range(7) == 0) ? $urandom_range(2999) : $urandom_range(1459)));
      ticks(1 + $urandom_range(1));
    end
    ticks(50);
    require(max_flush_fill >= 12, $sformatf("flush queue filled to %0d datagrams, 12 needed", max_flush_fill));
    require(n_stage_stalls == 0, "no stage stalled");
    require(n_append >= 100 && n_restart >= 20 && n_conflict >= 5, "mixed decisions");
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    trace = $test$plusargs("trace");
    start();
    case (test_name)
      "distance": test_distance();
      "newflows": test_newflows();
      "collide":  test_collide();
      "allnew":   test_allnew();
      "gap":      test_gap();
      "nonmerge": test_nonmerge();
      "size":     test_size();
      "pressure": test_pressure();
      "pressure_clear": test_pressure_clear();
      "install":  test_install();
      "timeout":  test_timeout();
      "backlog":  test_backlog();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_test();
  end

endmodule
