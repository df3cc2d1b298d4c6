// ---------------------------------------------------------------------------
// header_pipeline_tb.sv
// Header pipeline unit testbench with merge reference
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module header_pipeline_tb;

  import hp_pkg::KIND_FRAME;
  import hp_pkg::KIND_PRESSURE;
  import hp_pkg::KIND_TIMEOUT;

  localparam int RECORDS         = 256;
  localparam int RECORD_RESERVE  = 4;
  localparam int LOW_RECORDS     = 160;
  localparam int INSTALL_RECORDS = 164;
  localparam int PAGES           = 32;
  localparam int LOW_PAGES       = 16;
  localparam int INSTALL_PAGES   = 18;
  localparam int SLOTS           = 32;
  localparam int PATCH_ENTRIES   = 16;
  localparam int SIZE_LIMIT      = 16384;
  localparam int TAG_ENTRIES     = 4;
  localparam int MAX_CYCLES      = 400000;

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
  logic [7:0]   desc_record;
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
  logic [8:0]   records_free;
  logic [8:0]   records_returning;
  logic [8:0]   flush_records;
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
    .desc_record         (desc_record),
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
    .records_free        (records_free),
    .records_returning   (records_returning),
    .flush_records       (flush_records),
    .link_valid          (link_valid),
    .link_prev           (link_prev),
    .link_next           (link_next),
    .queue_push          (queue_push),
    .queue_first_head    (queue_first_head),
    .queue_first_tail    (queue_first_tail),
    .queue_first_merged  (queue_first_merged),
    .queue_second_head   (queue_second_head),
    .queue_pay_len       (queue_pay_len),
    .queue_pay_sum       (queue_pay_sum),
    .queue_ack           (queue_ack),
    .queue_window        (queue_window),
    .queue_psh           (queue_psh),
    .patch_room          (patch_room),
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
  // A frame gets its record when its descriptor is taken
  typedef struct packed {
    int        id;
    int        port;
    int        record;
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
    int        tail;
    int        frames;
    int        pay_len;
    bit [15:0] pay_sum;
    bit [31:0] ack;
    bit [15:0] window;
    bit        psh;
    int        cause;
    int        records [RECORDS];
  } datagram_t;

  typedef struct {
    int prev;
    int next;
  } link_rec_t;

  // Records in the order that the egress walker takes them
  typedef struct {
    int     record;
    int     next;
    longint due;
    bit     merged_end;
  } walk_t;

  // A candidate is a frame of a flow that is not resident, read no tag and
  // met no record or page shortage, so that tag and slot room alone decide
  // its install
  typedef struct {
    bit        keyed;
    int        index;
    bit        valid;
    int        records;
    bit        candidate;
    bit        tag_room;
    bit        slot_room;
    int        id;
    int        entries;
    int        slots;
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

  // Every record has one owner: 0 when free, -1 when set aside by a test,
  // else the id of the frame that holds it until the walker takes it
  int          record_owner [RECORDS];
  int          records_free_count;
  int          held_records [$];
  int          link_next_of [RECORDS];

  // Egress walker and patch queue as the page store keeps them. Its
  // patch_room leaves one entry for a merged chain pushed in the cycle in
  // which it is read.
  walk_t       walk_list [$];
  int          egress_delay = 2;
  int          ready_percent = 100;
  longint      egress_hold_until = 0;
  int          patch_count = 0;
  bit          patch_forced_low = 0;
  bit [1:0]    patch_room_seen = 2'b11;

  // Frames share pages, and the page pool is not modeled. Each test sets
  // the free pages as a level.
  int          pages_level = PAGES;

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
  longint      m_install [256];
  int          m_chain   [256][RECORDS];

  // Valid bits as written back at S5, and the slots that they hold
  bit          c_valid   [256];
  int          c_slots;
  bit          s1_reads [$];
  commit_t     commits [$];
  commit_t     flush_commit;
  bit          flush_due = 1'b0;

  datagram_t   expect_queue [$];
  link_rec_t   expect_link [$];

  int          rf_previous = RECORDS;
  int          rr_previous = 0;
  int          pf_previous = PAGES;

  // Records of queued datagrams not yet taken by the walker, counted as the
  // page store counts them. flush_records is added as it is reported, and
  // every record taken is taken off.
  int          returning = 0;
  int          op_records;
  longint      flush_records_total = 0;
  longint      records_walked_total = 0;
  int          decision_id = -1;
  int          decision_records_free;
  int          decision_records_returning;
  int          decision_pages_free;
  bit          decision_install;
  int          pressure_records_free = -1;
  int          pressure_records_returning = -1;
  int          pressure_pages_free = -1;

  // Counters
  int          model_cause [6];
  int          seen_cause [5];
  int          n_append, n_install, n_restart, n_own, n_conflict, n_retire_read;
  int          n_hold, n_grants, n_refused;
  int          max_tag_buffer;
  int          n_no_room, n_no_slot, n_room_installs;
  int          n_full_runs;
  int          n_merged, n_unmerged, max_merged_frames;
  int          max_walk_backlog, max_patch_fill, max_records_used, max_slots;
  int          n_stage_stalls;
  int          distance_seen [8];
  longint      last_x_s1 = -1;
  int          x_index = -1;
  bit          check_victim = 0;
  longint      pressure_takes [$];
  int          n_pressure_ops, n_timeout_ops;
  int          n_pushes_seen;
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

  function automatic int lowest_free_record();
    for (int r = 0; r < RECORDS; r++) begin
      if (record_owner[r] == 0) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic void allocate_record(int record, int user);
    if (record_owner[record] != 0) begin
      fail($sformatf("record %0d allocated while held by %0d", record, record_owner[record]));
    end
    record_owner[record] = user;
    link_next_of[record] = -1;
    records_free_count--;
  endfunction

  function automatic void free_record(int record);
    if (record_owner[record] == 0) begin
      fail($sformatf("record %0d freed while free", record));
    end
    record_owner[record] = 0;
    records_free_count++;
  endfunction

  // Set records aside until exactly count are free
  function automatic void hold_records(int count);
    while (records_free_count > count) begin
      int record;
      record = lowest_free_record();
      allocate_record(record, -1);
      held_records.push_back(record);
    end
  endfunction

  function automatic void release_held(int count = RECORDS);
    while (held_records.size() != 0 && count > 0) begin
      free_record(held_records.pop_front());
      count--;
    end
  endfunction

  // Let the walker take every queued record from the next cycle on
  function automatic void walk_now();
    foreach (walk_list[n]) begin
      walk_list[n].due = cycle + 1;
    end
  endfunction

  function automatic int waiting_descriptors();
    return port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size();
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

  // Slot of the resident chain table that holds a head record, or -1
  function automatic int dut_slot_of(int head);
    for (int s = 0; s < SLOTS; s++) begin
      if (u_dut.u_flow_table.entry_valid[s] && int'(u_dut.u_flow_table.entry_head[s]) == head) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic int dut_slots_held();
    int n;
    n = 0;
    for (int s = 0; s < SLOTS; s++) begin
      n += int'(u_dut.u_flow_table.entry_valid[s]);
    end
    return n;
  endfunction

  // =========================================================================
  // Cycle step: drive inputs for one cycle
  // =========================================================================
  task automatic drive_inputs();
    int record;
    record      = lowest_free_record();
    desc_valid  = '0;
    desc_record = (record >= 0) ? 8'(record) : 8'($urandom);
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() != 0) begin
        desc_t d;
        d = port_queue[p][0];
        desc_valid[p]              = (record >= 0);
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
        desc_saddr[32*p +: 32]     = $urandom;
        desc_seq[32*p +: 32]       = $urandom;
      end
    end
    records_free      = 9'(records_free_count);
    records_returning = 9'(returning);
    pages_free        = 6'(pages_level);
    patch_room        = (patch_count <= PATCH_ENTRIES - 2) && !patch_forced_low;
  endtask

  // The walker takes one record a cycle, as it would read its frame
  task automatic walker_step();
    walk_t w;
    if (walk_list.size() == 0 || walk_list[0].due > cycle || cycle < egress_hold_until ||
        $urandom_range(99) >= ready_percent) begin
      return;
    end
    w = walk_list.pop_front();
    if (w.next >= 0 && link_next_of[w.record] != w.next) begin
      fail($sformatf("record %0d links to %0d, the chain continues at %0d", w.record, link_next_of[w.record], w.next));
    end
    if (w.merged_end) begin
      patch_count--;
    end
    free_record(w.record);
    returning--;
    records_walked_total++;
    if (returning < 0) begin
      fail("walker took a record before flush_records reported it");
      returning = 0;
    end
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
    walker_step();
    if (cycle > MAX_CYCLES) begin
      fail("watchdog");
      finish_test();
    end
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  // Offer a frame, waiting while the free records would not cover the
  // frames already offered, as the record reserve of the page store does
  task automatic offer(flow_key_t k, int pay_len, bit tcp, bit mergeable, bit [31:0] seq, int port = -1);
    desc_t d;
    int    guard;
    guard = 0;
    while (records_free_count <= waiting_descriptors() + RECORD_RESERVE) begin
      tick();
      guard++;
      if (guard > 20000) begin
        fail("no record returned");
        finish_test();
      end
    end
    d.id        = next_id++;
    d.port      = (port < 0) ? offer_port : port;
    offer_port  = (offer_port + 1) % 4;
    d.record    = -1;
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
    m_valid[index]    = 1'b1;
    m_tag[index]      = tag;
    m_head[index]     = d.record;
    m_tail[index]     = d.record;
    m_frames[index]   = 1;
    m_len[index]      = 0;
    m_sum[index]      = 0;
    chain_add_bytes(index, d.id, d.pay_len);
    m_next[index]     = d.seq + d.pay_len;
    m_ack[index]      = d.ack;
    m_window[index]   = d.window;
    m_psh[index]      = d.psh;
    m_install[index]  = cycle;
    m_chain[index][0] = d.record;
  endfunction

  function automatic void chain_append(int index, desc_t d);
    m_tail[index] = d.record;
    m_chain[index][m_frames[index]] = d.record;
    m_frames[index]++;
    chain_add_bytes(index, d.id, d.pay_len);
    m_next[index]   = d.seq + d.pay_len;
    m_ack[index]    = d.ack;
    m_window[index] = d.window;
    m_psh[index]    = d.psh;
  endfunction

  function automatic void expect_chain(int index, int cause);
    datagram_t g;
    g.head    = m_head[index];
    g.tail    = m_tail[index];
    g.frames  = m_frames[index];
    g.pay_len = m_len[index];
    g.pay_sum = fold(m_sum[index]);
    g.ack     = m_ack[index];
    g.window  = m_window[index];
    g.psh     = m_psh[index];
    g.cause   = cause;
    for (int i = 0; i < RECORDS; i++) begin
      g.records[i] = (i < m_frames[index]) ? m_chain[index][i] : -1;
    end
    expect_queue.push_back(g);
    model_cause[cause]++;
    op_records += m_frames[index];
  endfunction

  function automatic void expect_own(desc_t d);
    datagram_t g;
    g.head    = d.record;
    g.tail    = d.record;
    g.frames  = 1;
    g.pay_len = d.pay_len;
    g.pay_sum = d.pay_sum;
    g.ack     = d.ack;
    g.window  = d.window;
    g.psh     = d.psh;
    g.cause   = C_OWN;
    for (int i = 0; i < RECORDS; i++) begin
      g.records[i] = (i == 0) ? d.record : -1;
    end
    expect_queue.push_back(g);
    n_own++;
    op_records++;
  endfunction

  function automatic int max_resident_records();
    int best;
    best = 0;
    for (int i = 0; i < 256; i++) begin
      if (m_valid[i] && m_frames[i] > best) begin
        best = m_frames[i];
      end
    end
    return best;
  endfunction

  task automatic reference_frame(desc_t d, bit tag_read, int rf_seen, int rr_seen, int pf_seen, int dut_index,
                                 int entries, int in_flight, int slots);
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
    c.tag_room  = 0;
    c.slot_room = 0;
    c.id        = d.id;
    c.entries   = entries;
    c.slots     = slots;
    c.in_flight = in_flight;
    op_records  = 0;
    decision_id                = d.id;
    decision_records_free      = rf_seen;
    decision_records_returning = rr_seen;
    decision_pages_free        = pf_seen;
    decision_install           = 1'b0;
    if (!d.tcp) begin
      expect_own(d);
      c.records = op_records;
      commits.push_back(c);
      return;
    end

    k        = key_of(d);
    index    = ref_index(k);
    tag      = ref_tag(k);
    resident = m_valid[index];
    hit      = resident && m_tag[index] == tag;
    if (trace) begin
      $display("TRACE cycle %0d frame %0d record %0d index %0d seq %h len %0d merge %0d resident %0d hit %0d next %h read %0d records %0d+%0d pages %0d tags %0d+%0d slots %0d",
               cycle, d.id, d.record, index, d.seq, d.pay_len, d.mergeable, resident, hit, m_next[index], tag_read,
               rf_seen, rr_seen, pf_seen, entries, in_flight, slots);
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
        expect_link.push_back('{prev: m_tail[index], next: d.record});
        chain_append(index, d);
        n_append++;
      end
    end else if (resident) begin
      expect_own(d);
      n_conflict++;
    end else if (tag_read || rf_seen + rr_seen <= INSTALL_RECORDS || pf_seen <= INSTALL_PAGES) begin
      if (tag_read) begin
        n_retire_read++;
      end
      expect_own(d);
    end else begin
      c.candidate = 1'b1;
      c.tag_room  = entries + in_flight < TAG_ENTRIES;
      c.slot_room = slots + in_flight < SLOTS;
      if (c.tag_room && c.slot_room) begin
        chain_start(index, d, tag);
        n_install++;
        decision_install = 1'b1;
        install_s3       = 1'b1;
      end else begin
        expect_own(d);
      end
    end
    c.index   = index;
    c.valid   = m_valid[index];
    c.records = op_records;
    commits.push_back(c);
  endtask

  task automatic reference_maintenance(int kind, int index, int head);
    commit_t c;
    c.keyed     = 1'b1;
    c.index     = index;
    c.candidate = 1'b0;
    op_records  = 0;
    if (m_valid[index] && m_head[index] == head) begin
      if (kind == KIND_PRESSURE) begin
        n_pressure_ops++;
        if (check_victim && m_frames[index] != max_resident_records()) begin
          fail($sformatf("pressure flush of a chain of %0d records, largest holds %0d",
                         m_frames[index], max_resident_records()));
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
    c.valid   = m_valid[index];
    c.records = op_records;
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
    int used;
    bit s1_advanced;
    bit drained;

    // Grants and refusals. The granted frame takes the record offered.
    granted_ports = 0;
    for (int p = 0; p < 4; p++) begin
      if (desc_valid[p] && desc_ready[p]) begin
        desc_t d;
        d = port_queue[p][0];
        d.record = int'(desc_record);
        allocate_record(d.record, d.id);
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

    // Slots held, as written back by the operations that have left S5
    if (dut_slots_held() != c_slots) begin
      fail($sformatf("%0d slots held, reference %0d", dut_slots_held(), c_slots));
    end

    // Occupancy
    used = RECORDS - records_free_count - held_records.size();
    max_records_used = (used > max_records_used) ? used : max_records_used;
    max_walk_backlog = (walk_list.size() > max_walk_backlog) ? walk_list.size() : max_walk_backlog;
    if (u_dut.take_pressure) begin
      if (rf_previous > LOW_RECORDS && pf_previous > LOW_PAGES) begin
        fail($sformatf("pressure flush taken at %0d free records and %0d free pages", rf_previous, pf_previous));
      end
      if (pressure_takes.size() == 0) begin
        pressure_records_free      = rf_previous;
        pressure_records_returning = rr_previous;
        pressure_pages_free        = pf_previous;
      end
      pressure_takes.push_back(cycle);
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
          reference_frame(granted.pop_front(), tag_read, rf_previous, rr_previous, pf_previous,
                          int'(u_dut.s3_op.index), tag_entries, int'(install_s4) + int'(install_s5), c_slots);
        end
      end else begin
        reference_maintenance(int'(u_dut.s3_op.kind), int'(u_dut.s3_op.index), int'(u_dut.s3_op.frame.record));
      end
    end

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

    // Queue pushes
    patch_room_seen = {patch_room_seen[0], patch_room};
    check_pushes();

    // Records flushed by the operation that left S5 a cycle ago. The count
    // leaves from a register, so it is checked one cycle after the commit.
    if (flush_due) begin
      if (int'(flush_records) != flush_commit.records) begin
        fail($sformatf("flush_records %0d a cycle after S5, reference %0d", flush_records, flush_commit.records));
      end

      // A new flow is installed, with no record flushed, exactly when its
      // tag and a slot had room at S3
      if (flush_commit.candidate) begin
        commit_t c;
        c = flush_commit;
        if (flush_records == 9'd0 && !(c.tag_room && c.slot_room)) begin
          fail($sformatf("frame %0d of a new flow installed with %0d tags buffered, %0d slots held and %0d installs in S4 and S5",
                         c.id, c.entries, c.slots, c.in_flight));
        end else if (flush_records != 9'd0 && c.tag_room && c.slot_room) begin
          fail($sformatf("frame %0d of a new flow sent alone with %0d tags buffered, %0d slots held and %0d installs in S4 and S5",
                         c.id, c.entries, c.slots, c.in_flight));
        end else if (flush_records != 9'd0 && !c.slot_room) begin
          n_no_slot++;
        end else if (flush_records != 9'd0) begin
          n_no_room++;
        end else begin
          n_room_installs++;
        end
      end
    end else if (flush_records != 9'd0) begin
      fail($sformatf("flush_records %0d with no operation leaving S5 a cycle before", flush_records));
    end

    // S5 write-back commits
    flush_due = 1'b0;
    if (u_dut.s5_valid) begin
      if (commits.size() == 0) begin
        fail("S5 operation with no commit record");
      end else begin
        commit_t c;
        c = commits.pop_front();
        if (c.keyed) begin
          c_slots += int'(c.valid) - int'(c_valid[c.index]);
          c_valid[c.index] = c.valid;
        end
        flush_commit = c;
        flush_due    = 1'b1;
      end
    end
    returning           += int'(flush_records);
    flush_records_total += int'(flush_records);
    max_slots = (c_slots > max_slots) ? c_slots : max_slots;
    if (c_slots > SLOTS) begin
      fail($sformatf("%0d chains resident in %0d slots", c_slots, SLOTS));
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

    // Counts as the pipeline registers them
    rf_previous = int'(records_free);
    rr_previous = int'(records_returning);
    pf_previous = int'(pages_free);
  endtask

  function automatic void stage_stall(string msg);
    n_stage_stalls++;
    fail(msg);
  endfunction

  // =========================================================================
  // Queue push check
  // =========================================================================
  // queue_push counts the datagrams pushed: the first (a chain, or a frame
  // alone), then a frame alone behind it
  task automatic check_pushes();
    if (queue_push == 2'd3) begin
      fail("three datagrams pushed in one cycle");
    end
    if (queue_push != 2'd0) begin
      check_datagram(int'(queue_first_head), int'(queue_first_tail), queue_first_merged, 1'b0);
    end
    if (queue_push == 2'd2) begin
      check_datagram(int'(queue_second_head), int'(queue_second_head), 1'b0, 1'b1);
    end
  endtask

  task automatic check_datagram(int head, int tail, bit merged, bit second);
    datagram_t g;
    int        record;
    n_pushes_seen++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected datagram of head %0d", head));
      return;
    end
    g = expect_queue.pop_front();
    if (trace) begin
      $display("TRACE cycle %0d push head %0d tail %0d merged %0d frames %0d cause %0d", cycle, head, tail, merged,
               g.frames, g.cause);
    end
    if (head != g.head || tail != g.tail || (second && g.frames != 1)) begin
      string place;
      place = second ? "second" : "first";
      fail($sformatf("datagram head %0d tail %0d pushed %s, expected head %0d tail %0d of %0d frames, cause %0d",
                     head, tail, place, g.head, g.tail, g.frames, g.cause));
    end

    // A chain is merged exactly when patch_room was high as it passed S4,
    // the cycle before its push
    if (merged && g.frames == 1) begin
      fail($sformatf("datagram of one frame (record %0d) pushed merged", head));
    end
    if (merged && patch_count >= PATCH_ENTRIES) begin
      fail($sformatf("merged chain of head %0d pushed into a full patch queue", head));
    end
    if (merged && !patch_room_seen[1]) begin
      fail($sformatf("merged chain of head %0d pushed while patch_room was low", head));
    end
    if (!merged && g.frames > 1 && patch_room_seen[1]) begin
      fail($sformatf("chain of head %0d and %0d frames pushed unmerged while patch_room was high", head, g.frames));
    end
    if (merged && (int'(queue_pay_len) != g.pay_len || queue_pay_sum != g.pay_sum || queue_ack != g.ack ||
                   queue_window != g.window || queue_psh != g.psh)) begin
      fail($sformatf("merged chain of head %0d with len %0d sum %h ack %h win %h psh %0d, expected len %0d sum %h ack %h win %h psh %0d",
                     head, queue_pay_len, queue_pay_sum, queue_ack, queue_window, queue_psh,
                     g.pay_len, g.pay_sum, g.ack, g.window, g.psh));
    end
    if (merged) begin
      n_merged++;
      patch_count++;
      max_patch_fill    = (patch_count > max_patch_fill) ? patch_count : max_patch_fill;
      max_merged_frames = (g.frames > max_merged_frames) ? g.frames : max_merged_frames;
    end else if (g.frames > 1) begin
      n_unmerged++;
    end

    // The walker follows the chain's links from its head to its tail
    for (int i = 0; i < g.frames; i++) begin
      walk_t w;
      record = g.records[i];
      if (record_owner[record] <= 0) begin
        fail($sformatf("datagram of head %0d holds record %0d, which no frame holds", g.head, record));
      end
      w.record     = record;
      w.next       = (i + 1 < g.frames) ? g.records[i + 1] : -1;
      w.due        = cycle + egress_delay;
      w.merged_end = merged && (i + 1 == g.frames);
      walk_list.push_back(w);
    end
  endtask

  // =========================================================================
  // Start and end of a run
  // =========================================================================
  task automatic start();
    rst_n             = 1'b0;
    desc_valid        = '0;
    taken             = '0;
    desc_record       = '0;
    desc_tcp          = '0;
    desc_mergeable    = '0;
    desc_saddr        = '0;
    desc_daddr        = '0;
    desc_sport        = '0;
    desc_dport        = '0;
    desc_seq          = '0;
    desc_ack          = '0;
    desc_window       = '0;
    desc_psh          = '0;
    desc_pay_len      = '0;
    desc_pay_sum      = '0;
    pages_free        = 6'(PAGES);
    records_free      = 9'(RECORDS);
    records_returning = '0;
    patch_room        = 1'b1;
    cfg_flow_timeout  = 16'hffff;
    records_free_count = RECORDS;
    for (int r = 0; r < RECORDS; r++) begin
      record_owner[r] = 0;
      link_next_of[r] = -1;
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

  // Let every resident chain time out, then account for every record
  task automatic drain();
    int guard;
    release_held();
    ready_percent     = 100;
    egress_hold_until = 0;
    patch_forced_low  = 1'b0;
    pages_level       = PAGES;
    walk_now();
    set_timeout(1);
    guard = 0;
    while ((resident_count() != 0 || expect_queue.size() != 0 || walk_list.size() != 0 || waiting_descriptors() != 0)
           && guard < 6000) begin
      tick();
      guard++;
    end
    ticks(20);
    if (resident_count() != 0) begin
      fail($sformatf("%0d chains still resident after their timeout", resident_count()));
    end
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d expected datagrams never pushed", expect_queue.size()));
    end
    if (expect_link.size() != 0) begin
      fail($sformatf("%0d expected links never seen", expect_link.size()));
    end
    if (records_free_count != RECORDS) begin
      fail($sformatf("%0d of %0d records returned", records_free_count, RECORDS));
    end
    if (returning != 0 || flush_records_total != records_walked_total || records_walked_total != n_grants) begin
      fail($sformatf("flush_records reported %0d records, the walker took %0d of %0d frames taken, %0d still returning",
                     flush_records_total, records_walked_total, n_grants, returning));
    end
    if (patch_count != 0) begin
      fail($sformatf("%0d patch entries left", patch_count));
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
    $display("SUMMARY causes size=%0d gap=%0d nonmerge=%0d pressure=%0d timeout=%0d hold=%0d refused=%0d max_tag_buffer=%0d records_flushed=%0d",
             model_cause[C_SIZE], model_cause[C_GAP], model_cause[C_NONMERGE], model_cause[C_PRESSURE],
             model_cause[C_TIMEOUT], n_hold, n_refused, max_tag_buffer, flush_records_total);
    $display("SUMMARY queue pushes=%0d merged=%0d unmerged=%0d max_merged_frames=%0d max_walk_backlog=%0d max_patch_fill=%0d max_records_used=%0d stage_stalls=%0d",
             n_pushes_seen, n_merged, n_unmerged, max_merged_frames, max_walk_backlog, max_patch_fill, max_records_used,
             n_stage_stalls);
    $display("SUMMARY slots installs=%0d no_tag_room=%0d no_slot=%0d max_slots=%0d full_runs=%0d",
             n_room_installs, n_no_room, n_no_slot, max_slots, n_full_runs);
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
  // The resident flows meet their partners once a round, and five rounds
  // are run to reach 30 conflicts.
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

  // A new flow in every cycle. No chain times out, so the slots fill and
  // every later flow is sent alone.
  task automatic test_allnew();
    for (int i = 0; i < 600; i++) begin
      new_flow(1000 + i);
      send(1000 + i, 6);
      tick();
    end
    ticks(50);
    require(n_install == SLOTS && resident_count() == SLOTS, $sformatf("%0d installs, one for each slot", n_install));
    require(n_no_slot >= 400, $sformatf("%0d new flows sent alone for lack of a slot, 400 needed", n_no_slot));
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

  // 16 KB limit: over by one frame, exactly 16 KB, and frames over 2 KB
  task automatic test_size();
    new_flow(400);
    for (int n = 0; n < 25; n++) begin
      send(400, 1460);
      tick();
    end
    ticks(30);

    // Exactly 16 KB in nine frames, which waits for the next frame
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
      send(402, 2600 + $urandom_range(1400));
      tick();
    end
    ticks(50);
    require(model_cause[C_SIZE] >= 5, "size flushes");
  endtask

  // Long chains: one of 80 frames ended by a non-mergeable frame, and one
  // that grows until record pressure flushes it
  task automatic test_long();
    int count_before;
    new_flow(1300);
    for (int n = 0; n < 80; n++) begin
      send(1300, 150 + $urandom_range(50));
      tick();
    end
    ticks(20);
    require(resident_count() == 1 && m_frames[ref_index(flows[1300])] == 80, "chain of 80 frames resident");
    send(1300, 10, 1'b0);
    ticks(30);
    require(max_merged_frames == 80 && model_cause[C_NONMERGE] == 1, "merged datagram of 80 frames");

    // Record pressure cuts the next chain at about 96 records. Pressure
    // takes idle slots only, so the frames come every other cycle.
    count_before = model_cause[C_PRESSURE];
    new_flow(1301);
    for (int n = 0; n < 130; n++) begin
      send(1301, 60 + $urandom_range(60));
      ticks(2);
    end
    ticks(50);
    require(model_cause[C_PRESSURE] > count_before, "record pressure flush of a long chain");
    require(max_merged_frames >= 90 && max_merged_frames <= 100,
            $sformatf("longest merged datagram %0d frames, 90 to 100 expected", max_merged_frames));
  endtask

  // Record and page pressure: the chain with most records first, the next
  // once the last has left S4
  task automatic check_pressure_gaps();
    int gap;
    for (int n = 1; n < pressure_takes.size(); n++) begin
      gap = int'(pressure_takes[n] - pressure_takes[n-1]);
      if (gap < 5 || gap > 6) begin
        fail($sformatf("pressure operations %0d cycles apart, expected 5 or 6", gap));
      end
    end
  endtask

  task automatic build_chains(int first, int sizes [4]);
    for (int i = 0; i < 4; i++) begin
      if (!is_resident(first + i)) begin
        new_flow(first + i);
      end
      for (int n = 0; n < sizes[i]; n++) begin
        send(first + i, 900);
        tick();
      end
    end
    ticks(30);
  endtask

  task automatic test_pressure();
    int     sizes [4];
    int     count_before;
    int     guard;
    longint first_take;
    sizes = '{5, 2, 1, 3};
    check_victim = 1'b1;

    // 11 records in four chains, none flushed
    build_chains(500, sizes);
    ticks(50);
    require(resident_count() == 4 && model_cause[C_PRESSURE] == 0, "four chains and no flush above 160 free records");

    // Free records down to 160 with the walker stalled
    egress_delay = 400;
    hold_records(LOW_RECORDS);
    count_before = model_cause[C_PRESSURE];
    pressure_takes.delete();
    ticks(60);
    require(model_cause[C_PRESSURE] == count_before + 4, "every chain flushed at 160 free records");
    require(pressure_takes.size() == 4, "one pressure operation per chain");
    check_pressure_gaps();

    // No pressure at 161 free records, then pressure at 160
    release_held();
    walk_now();
    egress_delay = 2;
    ticks(20);
    build_chains(510, sizes);
    hold_records(LOW_RECORDS + 1);
    count_before = model_cause[C_PRESSURE];
    ticks(50);
    require(resident_count() == 4 && model_cause[C_PRESSURE] == count_before, "no pressure flush at 161 free records");
    hold_records(LOW_RECORDS);
    pressure_takes.delete();
    first_take = cycle;
    ticks(40);
    require(model_cause[C_PRESSURE] >= count_before + 1, "pressure flush at 160 free records");
    require(pressure_takes.size() != 0 && pressure_takes[0] - first_take <= 3, "victim ready when the record threshold is crossed");

    // The same on free pages, which no flush raises: none at 17, every
    // chain at 16
    release_held();
    pages_level = LOW_PAGES;
    guard = 0;
    while (resident_count() != 0 && guard < 500) begin
      tick();
      guard++;
    end
    require(resident_count() == 0, "every chain flushed at 16 free pages");
    pages_level = PAGES;
    ticks(20);
    build_chains(520, sizes);
    pages_level = LOW_PAGES + 1;
    count_before = model_cause[C_PRESSURE];
    ticks(50);
    require(resident_count() == 4 && model_cause[C_PRESSURE] == count_before, "no pressure flush at 17 free pages");
    pages_level = LOW_PAGES;
    pressure_takes.delete();
    first_take = cycle;
    ticks(40);
    require(model_cause[C_PRESSURE] == count_before + 4 && pressure_pages_free == LOW_PAGES,
            $sformatf("pressure flushes at 16 free pages, first taken at %0d", pressure_pages_free));
    require(pressure_takes.size() != 0 && pressure_takes[0] - first_take <= 3, "victim ready when the page threshold is crossed");
    check_pressure_gaps();
    pages_level = PAGES;
    check_victim = 1'b0;
  endtask

  // Chains cleared at S5, by head record
  longint cleared_at [RECORDS];

  always @(negedge clk) begin
    if (running && u_dut.u_flow_table.clear_enable) begin
      cleared_at[u_dut.u_flow_table.clear_head] = cycle;
    end
  end

  int clear_in_flight [SLOTS];

  // One trial of pressure_clear. Chains are installed one after another
  // into an empty table: the victim of four records as chain victim_slot,
  // a chain of one record and a chain of two as the lowest other ones, and
  // chains of one record as the rest. A non-mergeable frame retires the
  // one-record chain, and delay cycles later the free pages fall to 16.
  // Coverage is counted by the slot that the victim is found in.
  task automatic pressure_trial(int victim_slot, int delay);
    int     chains;
    int     flow;
    int     victim_flow;
    int     retired_flow;
    int     next_flow;
    int     retired_head;
    longint take_cycle;
    int     gap;
    int     cleared;
    int     guard;
    int     slot;
    int     used [$];

    chains       = (victim_slot + 1 > 3) ? victim_slot + 1 : 3;
    victim_flow  = 1200 + victim_slot;
    retired_flow = 1200 + ((victim_slot == 0) ? 1 : 0);
    next_flow    = 1200 + ((victim_slot <= 1) ? 2 : 1);
    used.delete();
    for (int s = 0; s < chains; s++) begin
      flow = 1200 + s;
      new_flow(flow);
      while (int'(ref_index(flows[flow])) inside {used}) begin
        flows[flow].sport++;
      end
      used.push_back(int'(ref_index(flows[flow])));
      send(flow, 900);
      ticks(3);
    end
    for (int n = 0; n < 3; n++) begin
      send(victim_flow, 900);
      ticks(3);
    end
    send(next_flow, 900);
    ticks(20);
    if (!(resident_count() == chains && m_frames[ref_index(flows[victim_flow])] == 4 &&
          m_frames[ref_index(flows[next_flow])] == 2)) begin
      fail($sformatf("trial of victim slot %0d: chains not set up", victim_slot));
      return;
    end
    retired_head = m_head[ref_index(flows[retired_flow])];
    slot         = dut_slot_of(m_head[ref_index(flows[victim_flow])]);
    if (slot < 0) begin
      fail($sformatf("trial of victim slot %0d: victim chain in no slot", victim_slot));
      return;
    end

    // Retire, then the threshold
    pages_level = LOW_PAGES + 1;
    pressure_takes.delete();
    cleared_at[retired_head] = -1;
    send(retired_flow, 100, 1'b0);
    ticks(delay);
    pages_level = LOW_PAGES;
    ticks(30);

    if (pressure_takes.size() < 2) begin
      fail($sformatf("victim slot %0d, delay %0d: %0d pressure operations, 2 or more expected",
                     victim_slot, delay, pressure_takes.size()));
    end else begin
      take_cycle = pressure_takes[0];
      gap        = int'(pressure_takes[1] - take_cycle);
      cleared    = int'(cleared_at[retired_head] - take_cycle);
      if (cleared == 1 || cleared == 2) clear_in_flight[slot]++;
      if (gap < 5 || gap > 6) begin
        fail($sformatf("victim slot %0d, chain of head %0d cleared at take + %0d: pressure operations %0d cycles apart, expected 5 or 6",
                       victim_slot, retired_head, cleared, gap));
      end
    end

    // Pressure flushes the rest, then every record back
    guard = 0;
    while (resident_count() != 0 && guard < 400) begin
      tick();
      guard++;
    end
    pages_level = PAGES;
    ticks(20);
    if (resident_count() != 0 || records_free_count != RECORDS) begin
      fail($sformatf("victim slot %0d: %0d chains resident and %0d records free after the trial",
                     victim_slot, resident_count(), records_free_count));
    end
  endtask

  // A chain cleared by a frame while a pressure flush is on its way must not
  // hold up the next pressure flush. For every victim slot the frame that
  // retires the one-record chain comes 1 to 6 cycles before the threshold,
  // so that its clear falls in each of the cycles around the take.
  task automatic test_pressure_clear();
    check_victim = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int delay = 1; delay <= 6; delay++) begin
        pressure_trial(slot, delay);
      end
    end
    check_victim = 1'b0;
    $display("SUMMARY pressure_clear trials=%0d clear_in_flight=%0d", SLOTS * 6, clear_in_flight.sum());
    for (int slot = 0; slot < SLOTS; slot++) begin
      require(clear_in_flight[slot] != 0,
              $sformatf("no chain cleared one or two cycles after the take of the victim in slot %0d", slot));
    end
  endtask

  // Install limits on free and returning records and on free pages, with
  // the walker stalled so that flushed records stay returning. Record
  // pressure looks at the free records alone.
  task automatic test_install();
    int count_before;
    int frame_id;

    egress_delay = 5000;
    send_other(800, 100);
    ticks(20);
    require(returning == 1 && records_free_count == RECORDS - 1, "one record returning");

    // 163 free and 1 returning when the frame is decided, its own record
    // taken
    hold_records(INSTALL_RECORDS);
    new_flow(801);
    send(801, 100);
    frame_id = next_id - 1;
    ticks(20);
    require(decision_id == frame_id && decision_records_free == 163 && decision_records_returning == 1 &&
            !decision_install && resident_count() == 0,
            $sformatf("new flow sent alone at 163 free and 1 returning, seen %0d and %0d, install %0d",
                      decision_records_free, decision_records_returning, decision_install));

    // 163 free and 2 returning
    release_held(1);
    new_flow(802);
    send(802, 100);
    frame_id = next_id - 1;
    ticks(20);
    require(decision_id == frame_id && decision_records_free == 163 && decision_records_returning == 2 &&
            decision_install && resident_count() == 1,
            $sformatf("new flow installed at 163 free and 2 returning, seen %0d and %0d, install %0d",
                      decision_records_free, decision_records_returning, decision_install));

    // 18 free pages, then 19
    release_held();
    walk_now();
    egress_delay = 2;
    ticks(10);
    pages_level = INSTALL_PAGES;
    new_flow(803);
    send(803, 100);
    frame_id = next_id - 1;
    ticks(20);
    require(decision_id == frame_id && decision_pages_free == INSTALL_PAGES && !decision_install && resident_count() == 1,
            $sformatf("new flow sent alone at 18 free pages, seen %0d, install %0d", decision_pages_free, decision_install));
    pages_level = INSTALL_PAGES + 1;
    new_flow(804);
    send(804, 100);
    frame_id = next_id - 1;
    ticks(20);
    require(decision_id == frame_id && decision_pages_free == INSTALL_PAGES + 1 && decision_install && resident_count() == 2,
            $sformatf("new flow installed at 19 free pages, seen %0d, install %0d", decision_pages_free, decision_install));
    pages_level = PAGES;

    // No pressure at 161 free with nothing returning
    hold_records(LOW_RECORDS + 1);
    count_before = model_cause[C_PRESSURE];
    ticks(50);
    require(returning == 0 && model_cause[C_PRESSURE] == count_before && resident_count() == 2,
            "no pressure flush at 161 free and none returning");

    // Pressure at 160 free with 10 returning
    release_held();
    egress_delay = 5000;
    for (int n = 0; n < 10; n++) begin
      send_other(805 + n, 100);
      tick();
    end
    ticks(20);
    hold_records(LOW_RECORDS);
    pressure_takes.delete();
    ticks(30);
    require(model_cause[C_PRESSURE] == count_before + 2 && pressure_takes.size() == 2 &&
            pressure_records_free == LOW_RECORDS && pressure_records_returning == 10,
            $sformatf("pressure flushes at 160 free and 10 returning, seen %0d flushes at %0d free and %0d returning",
                      model_cause[C_PRESSURE] - count_before, pressure_records_free, pressure_records_returning));
    walk_now();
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

  // The walker held back for 300 to 600 cycles at a time while the ports
  // send short frames, frames of resident flows and gaps. The queue takes
  // every datagram and no stage waits for it.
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
    require(max_walk_backlog >= 128, $sformatf("walker held back %0d records, 128 needed", max_walk_backlog));
    require(max_patch_fill >= 3, $sformatf("patch queue filled to %0d entries, 3 needed", max_patch_fill));
    require(n_stage_stalls == 0, "no stage stalled");
  endtask

  // 33 flows for 32 slots. The last is sent alone frame by frame while
  // every slot is held, also across a restart of a resident chain, and is
  // installed once a chain retires.
  task automatic test_slots();
    int count_before;
    int slot;
    int used [$];
    for (int f = 0; f < 34; f++) begin
      new_flow(1400 + f);
      while (int'(ref_index(flows[1400 + f])) inside {used}) begin
        flows[1400 + f].sport++;
      end
      used.push_back(int'(ref_index(flows[1400 + f])));
    end
    for (int f = 0; f < SLOTS; f++) begin
      send(1400 + f, 200);
      ticks(2);

      // A gap restarts a chain in its own slot while others are free
      if (f == 9) begin
        ticks(10);
        slot = dut_slot_of(m_head[ref_index(flows[1402])]);
        flows[1402].seq += 3000;
        send(1402, 200);
        ticks(10);
        require(slot >= 0 && dut_slot_of(m_head[ref_index(flows[1402])]) == slot,
                $sformatf("chain restarted among free slots moved from slot %0d to slot %0d", slot,
                          dut_slot_of(m_head[ref_index(flows[1402])])));
      end
    end
    ticks(20);
    require(resident_count() == SLOTS && c_slots == SLOTS, $sformatf("%0d chains resident, 32 needed", resident_count()));

    // The 33rd flow, in order and mergeable, goes frame by frame
    count_before = n_no_slot;
    for (int n = 0; n < 6; n++) begin
      send(1432, 300);
      tick();
    end
    ticks(20);
    require(n_no_slot == count_before + 6 && !is_resident(1432), "six frames of the 33rd flow sent alone");

    // A gap restarts a resident chain in its own slot
    slot = dut_slot_of(m_head[ref_index(flows[1405])]);
    flows[1405].seq += 5000;
    send(1405, 300);
    ticks(3);
    send(1405, 300);
    send(1405, 300);
    ticks(20);
    require(is_resident(1405) && m_frames[ref_index(flows[1405])] == 3 && model_cause[C_GAP] == 2 && c_slots == SLOTS,
            "restarted chain of three frames resident");
    require(slot >= 0 && dut_slot_of(m_head[ref_index(flows[1405])]) == slot,
            $sformatf("restarted chain moved from slot %0d to slot %0d", slot, dut_slot_of(m_head[ref_index(flows[1405])])));
    count_before = n_no_slot;
    send(1432, 300);
    ticks(20);
    require(n_no_slot == count_before + 1 && !is_resident(1432), "33rd flow still sent alone after the restart");

    // A retire frees a slot for the 33rd flow, and the 34th is sent alone
    send(1410, 20, 1'b0);
    ticks(10);
    send(1432, 300);
    send(1432, 300);
    ticks(20);
    require(is_resident(1432) && m_frames[ref_index(flows[1432])] == 2, "33rd flow installed once a slot is free");
    count_before = n_no_slot;
    send(1433, 300);
    ticks(20);
    require(n_no_slot == count_before + 1 && !is_resident(1433), "34th flow sent alone");
  endtask

  // Chains flushed while the patch queue has no room go unmerged, as one
  // datagram per frame, first with patch_room forced low and then with the
  // queue filled by merged chains while the walker is held
  task automatic test_patch();
    int count_before;
    for (int f = 0; f < 24; f++) begin
      new_flow(1500 + f);
    end

    patch_forced_low = 1'b1;
    ticks(3);
    for (int f = 0; f < 6; f++) begin
      for (int n = 0; n < 3; n++) begin
        send(1500 + f, 400);
        tick();
      end
      send(1500 + f, 10, 1'b0);
      tick();
    end
    ticks(30);
    require(n_unmerged == 6 && n_merged == 0, $sformatf("%0d chains pushed unmerged, 6 needed", n_unmerged));
    patch_forced_low = 1'b0;
    ticks(3);

    // 18 chains of two frames with the walker held, then released
    count_before = n_unmerged;
    egress_hold_until = cycle + 400;
    for (int f = 6; f < 24; f++) begin
      send(1500 + f, 400);
      send(1500 + f, 400);
      ticks(3);
      send(1500 + f, 10, 1'b0);
      ticks(3);
    end
    ticks(30);
    require(max_patch_fill == PATCH_ENTRIES - 1, $sformatf("patch queue filled to %0d entries, 15 expected", max_patch_fill));
    require(n_unmerged >= count_before + 2, "chains pushed unmerged into a full patch queue");
    egress_hold_until = 0;
  endtask

  // Everything mixed, with walker stalls and pages short now and then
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
        6:       pages_level = ($urandom_range(3) == 0) ? 14 + $urandom_range(6) : PAGES;
        7:       patch_forced_low = ($urandom_range(3) == 0);
        default: ;
      endcase
      send(i, 1 + (($urandom_range(7) == 0) ? $urandom_range(2999) : $urandom_range(1459)));
      ticks(1 + $urandom_range(1));
    end
    ticks(50);
    require(max_walk_backlog >= 12, $sformatf("walker held back %0d records, 12 needed", max_walk_backlog));
    require(n_stage_stalls == 0, "no stage stalled");
    require(n_append >= 100 && n_restart >= 20 && n_conflict >= 5, "mixed decisions");
    require(n_merged >= 50 && n_unmerged >= 5, "merged and unmerged chains");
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
      "long":     test_long();
      "slots":    test_slots();
      "pressure": test_pressure();
      "pressure_clear": test_pressure_clear();
      "install":  test_install();
      "patch":    test_patch();
      "timeout":  test_timeout();
      "backlog":  test_backlog();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_test();
  end

endmodule
