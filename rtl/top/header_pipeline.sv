// ---------------------------------------------------------------------------
// header_pipeline.sv
// Coalescing header pipeline with merge state and tags
// ---------------------------------------------------------------------------

module header_pipeline
  import hp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [3:0]   desc_valid,
  output logic [3:0]   desc_ready,
  input  logic [7:0]   desc_record,
  input  logic [3:0]   desc_tcp,
  input  logic [3:0]   desc_mergeable,
  input  logic [127:0] desc_saddr,
  input  logic [127:0] desc_daddr,
  input  logic [63:0]  desc_sport,
  input  logic [63:0]  desc_dport,
  input  logic [127:0] desc_seq,
  input  logic [127:0] desc_ack,
  input  logic [63:0]  desc_window,
  input  logic [3:0]   desc_psh,
  input  logic [47:0]  desc_pay_len,
  input  logic [63:0]  desc_pay_sum,

  input  logic [5:0]   pages_free,
  input  logic [8:0]   records_free,
  input  logic [8:0]   records_returning,
  output logic [8:0]   flush_records,

  output logic         link_valid,
  output logic [7:0]   link_prev,
  output logic [7:0]   link_next,

  output logic [1:0]   queue_push,
  output logic [7:0]   queue_first_head,
  output logic [7:0]   queue_first_tail,
  output logic         queue_first_merged,
  output logic [7:0]   queue_second_head,
  output logic [14:0]  queue_pay_len,
  output logic [15:0]  queue_pay_sum,
  output logic [31:0]  queue_ack,
  output logic [15:0]  queue_window,
  output logic         queue_psh,
  input  logic         patch_room,

  input  logic [15:0]  cfg_flow_timeout,

  output logic         stat_flush_size,
  output logic         stat_flush_gap,
  output logic         stat_flush_nonmerge,
  output logic         stat_flush_pressure,
  output logic         stat_flush_timeout
);

  logic clk;
  logic rst_n;

  assign clk   = core_clk;
  assign rst_n = core_rst_n;

  // -------------------------------------------------------------------------
  // Registered inputs
  // -------------------------------------------------------------------------
  // Pressure is judged on the free records and the free pages. An install
  // also counts the records of flushed datagrams not yet read back, and
  // stops above the pressure thresholds, so that new flows stop taking
  // records and pages before pressure has to flush them.
  logic        store_low_q;
  logic        store_short_q;
  logic [15:0] flow_timeout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_low_q    <= 1'b0;
      store_short_q  <= 1'b1;
      flow_timeout_q <= 16'd8;
    end else begin
      store_low_q    <= (records_free <= 9'(LOW_RECORDS)) || (pages_free <= 6'(LOW_PAGES));
      store_short_q  <= ((10'(records_free) + 10'(records_returning)) <= 10'(INSTALL_RECORDS)) ||
                        (pages_free <= 6'(INSTALL_PAGES));
      flow_timeout_q <= cfg_flow_timeout;
    end
  end

  // -------------------------------------------------------------------------
  // Stage registers
  // -------------------------------------------------------------------------
  logic         s1_valid;
  op_t          s1_op;

  logic         s2_valid;
  op_t          s2_op;
  logic         s2_tag_read;
  logic [31:0]  s2_end_seq;
  logic         s2_seen_valid;

  logic         s3_valid;
  op_t          s3_op;
  logic [31:0]  s3_end_seq;
  logic         s3_tag_read;
  flow_t        s3_flow;
  logic         s3_take_s4;
  action_t      s3_action;
  logic         s3_forward;
  logic         s3_tag_equal_frame;
  logic         s3_tag_equal_keep;
  logic         s3_seq_equal_frame;
  logic         s3_seq_equal_keep;

  logic         s4_valid;
  logic [1:0]   s4_kind;
  logic         s4_keyed;
  logic         s4_forward;
  logic [7:0]   s4_index;
  flow_t        s4_flow;
  action_t      s4_action;
  logic         s4_from_frame;
  flush_t       s4_chain_flush;
  logic [7:0]   s4_chain_tail;
  flush_t       s4_frame_flush;

  logic         s5_valid;
  logic         s5_keyed;
  logic         s5_forward;
  logic [7:0]   s5_index;
  flow_t        s5_flow;
  logic         s5_append;
  logic         s5_install;
  logic         s5_restart;
  logic         s5_retire;
  logic         s5_own;
  logic [7:0]   s5_record;
  logic [7:0]   s5_chain_head;

  logic         wb_valid;
  logic [7:0]   wb_index;
  flow_t        wb_flow;

  // -------------------------------------------------------------------------
  // Pipeline control
  // -------------------------------------------------------------------------
  // No stage ever waits. The datagram queue is a list through the frame
  // records, and S3 installs a flow only while the tag write buffer and the
  // slot table have room with the installs in S4 and S5 counted, so a tag
  // push never meets a full buffer.
  logic [1:0] s4_flush_entries;
  logic       tag_buffer_empty;
  logic       tag_room;
  logic       slot_room;

  assign s4_flush_entries = {1'b0, s4_action.restart | s4_action.retire} + {1'b0, s4_action.own};

  // -------------------------------------------------------------------------
  // S0: arbitration, hash and idle-slot flushes
  // -------------------------------------------------------------------------
  logic [3:0]  grant;
  logic [3:0]  grant_select;
  logic        granted;
  logic [7:0]  port_index [4];
  logic [31:0] port_tag   [4];
  frame_t      port_frame [4];
  logic [7:0]  key_index;
  logic [31:0] key_tag;
  frame_t      key_frame;
  logic        key_keyed;
  logic        pressure_request;
  logic [7:0]  pressure_index;
  logic [7:0]  pressure_head;
  logic        timeout_request;
  logic [7:0]  timeout_index;
  logic [7:0]  timeout_head;
  logic        take_pressure;
  logic        take_timeout;
  op_t         s0_op;

  hp_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (desc_valid),
    .grant        (grant),
    .grant_select (grant_select),
    .granted      (granted)
  );

  assign desc_ready = grant;

  // Every port's key is hashed and its fields formed from the descriptor
  // registers, in parallel with the arbiter. The one-hot select then only
  // picks among them, which keeps the hash off the path from desc_valid.
  for (genvar p = 0; p < 4; p++) begin : g_key
    hp_hash u_hash (
      .saddr (desc_saddr[32*p +: 32]),
      .daddr (desc_daddr[32*p +: 32]),
      .sport (desc_sport[16*p +: 16]),
      .dport (desc_dport[16*p +: 16]),
      .index (port_index[p]),
      .tag   (port_tag[p])
    );

    always_comb begin
      port_frame[p]           = '0;
      port_frame[p].record    = desc_record;
      port_frame[p].mergeable = desc_mergeable[p];
      port_frame[p].seq       = desc_seq[32*p +: 32];
      port_frame[p].ack       = desc_ack[32*p +: 32];
      port_frame[p].window    = desc_window[16*p +: 16];
      port_frame[p].psh       = desc_psh[p];
      port_frame[p].pay_len   = desc_pay_len[12*p +: 12];
      port_frame[p].pay_sum   = desc_pay_sum[16*p +: 16];
    end
  end

  always_comb begin
    key_index = '0;
    key_tag   = '0;
    key_frame = '0;
    key_keyed = 1'b0;
    for (int p = 0; p < 4; p++) begin
      key_index = key_index | ({8{grant_select[p]}} & port_index[p]);
      key_tag   = key_tag | ({32{grant_select[p]}} & port_tag[p]);
      key_frame = key_frame | ({$bits(frame_t){grant_select[p]}} & port_frame[p]);
      key_keyed = key_keyed | (grant_select[p] & desc_tcp[p]);
    end
  end

  assign take_pressure = !(|desc_valid) && pressure_request;
  assign take_timeout  = !(|desc_valid) && !pressure_request && timeout_request;

  always_comb begin
    s0_op       = '0;
    s0_op.kind  = KIND_FRAME;
    s0_op.keyed = key_keyed;
    s0_op.index = key_index;
    s0_op.tag   = key_tag;
    s0_op.frame = key_frame;
    if (!granted) begin
      s0_op.kind       = take_pressure ? KIND_PRESSURE : KIND_TIMEOUT;
      s0_op.keyed      = 1'b1;
      s0_op.index      = take_pressure ? pressure_index : timeout_index;
      s0_op.frame.record = take_pressure ? pressure_head : timeout_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= granted || take_pressure || take_timeout;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= s0_op;
  end

  // -------------------------------------------------------------------------
  // S1: memory reads
  // -------------------------------------------------------------------------
  logic        s1_seen_valid;
  logic        tag_read;
  logic        state_read;
  logic        tag_drain;
  logic [7:0]  tag_buffer_head_index;
  logic [31:0] tag_buffer_head_tag;
  logic        tag_push;
  logic [31:0] tag_rdata;
  logic [63:0] state_rdata [4];
  logic        state_write;

  hp_valid_bits u_valid_bits (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_index   (s1_op.index),
    .read_valid   (s1_seen_valid),
    .write_enable (s5_valid && s5_keyed),
    .write_index  (s5_index),
    .write_valid  (s5_flow.valid)
  );

  // A frame whose entry is invalid skips the tag read, which leaves the
  // port free for the write buffer.
  assign tag_read   = s1_valid && s1_op.keyed && (s1_op.kind == KIND_FRAME) && s1_seen_valid;
  assign state_read = s1_valid && s1_op.keyed;
  assign tag_drain  = !tag_read && !tag_buffer_empty;

  sram_256x32 u_tag_table (
    .clk   (clk),
    .ce    (tag_read || tag_drain),
    .we    (tag_drain),
    .addr  (tag_read ? s1_op.index : tag_buffer_head_index),
    .wdata (tag_buffer_head_tag),
    .rdata (tag_rdata)
  );

  // Flows 0..127 in u_state0/u_state1, 128..255 in u_state2/u_state3
  regfile_128x64 u_state0 (
    .clk   (clk),
    .wen   (state_write && !s5_index[7]),
    .waddr (s5_index[6:0]),
    .wdata (s5_flow.state[63:0]),
    .ren   (state_read && !s1_op.index[7]),
    .raddr (s1_op.index[6:0]),
    .rdata (state_rdata[0])
  );

  regfile_128x64 u_state1 (
    .clk   (clk),
    .wen   (state_write && !s5_index[7]),
    .waddr (s5_index[6:0]),
    .wdata (s5_flow.state[127:64]),
    .ren   (state_read && !s1_op.index[7]),
    .raddr (s1_op.index[6:0]),
    .rdata (state_rdata[1])
  );

  regfile_128x64 u_state2 (
    .clk   (clk),
    .wen   (state_write && s5_index[7]),
    .waddr (s5_index[6:0]),
    .wdata (s5_flow.state[63:0]),
    .ren   (state_read && s1_op.index[7]),
    .raddr (s1_op.index[6:0]),
    .rdata (state_rdata[2])
  );

  regfile_128x64 u_state3 (
    .clk   (clk),
    .wen   (state_write && s5_index[7]),
    .waddr (s5_index[6:0]),
    .wdata (s5_flow.state[127:64]),
    .ren   (state_read && s1_op.index[7]),
    .raddr (s1_op.index[6:0]),
    .rdata (state_rdata[3])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op         <= s1_op;
    s2_end_seq    <= s1_op.frame.seq + {20'd0, s1_op.frame.pay_len};
    s2_tag_read   <= tag_read;
    s2_seen_valid <= s1_seen_valid;
  end

  // -------------------------------------------------------------------------
  // S2: tag compare sources and forwarding
  // -------------------------------------------------------------------------
  logic        tag_buffer_hit;
  logic [31:0] tag_buffer_tag;
  flow_t       memory_flow;
  flow_t       s2_flow;
  flow_t       s3_flow_in;
  logic        s2_bypass;

  hp_tag_buffer u_tag_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (tag_push),
    .push_index   (s5_index),
    .push_tag     (s5_flow.tag),
    .push_next    (s4_action.install),
    .room         (tag_room),
    .pop          (tag_drain),
    .head_index   (tag_buffer_head_index),
    .head_tag     (tag_buffer_head_tag),
    .empty        (tag_buffer_empty),
    .lookup_index (s2_op.index),
    .lookup_hit   (tag_buffer_hit),
    .lookup_tag   (tag_buffer_tag)
  );

  assign memory_flow.valid = s2_seen_valid;
  assign memory_flow.tag   = tag_buffer_hit ? tag_buffer_tag : tag_rdata;
  assign memory_flow.state = s2_op.index[7] ? {state_rdata[3], state_rdata[2]} : {state_rdata[1], state_rdata[0]};

  // A pressure or timeout operation that finds another chain at its index
  // changes nothing and has read no tag, so it is no forwarding source, and
  // the operations behind it see the state from before it.
  hp_forward u_forward (
    .index       (s2_op.index),
    .s4_valid    (s4_valid && s4_forward),
    .s4_index    (s4_index),
    .s4_flow     (s4_flow),
    .s5_valid    (s5_valid && s5_forward),
    .s5_index    (s5_index),
    .s5_flow     (s5_flow),
    .wb_valid    (wb_valid),
    .wb_index    (wb_index),
    .wb_flow     (wb_flow),
    .memory_flow (memory_flow),
    .flow        (s2_flow)
  );

  // The operation now in S3 is one cycle ahead. Its result reaches this one
  // through the S4 register, so the compares against either form of that
  // result are made here and picked in S3.
  assign s2_bypass = s2_valid && s2_op.keyed && s3_valid && s3_op.keyed && (s2_op.index == s3_op.index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_op              <= s2_op;
    s3_end_seq         <= s2_end_seq;
    s3_tag_read        <= s2_tag_read;
    s3_flow            <= s2_flow;
    s3_take_s4         <= s2_bypass && s3_forward;
    s3_tag_equal_frame <= (s2_op.tag == s3_op.tag);
    s3_tag_equal_keep  <= (s2_op.tag == s3_flow_in.tag);
    s3_seq_equal_frame <= (s2_op.frame.seq == s3_end_seq);
    s3_seq_equal_keep  <= (s2_op.frame.seq == s3_flow_in.state.next_seq);
  end

  // -------------------------------------------------------------------------
  // S3: decision
  // -------------------------------------------------------------------------
  logic    s3_tag_equal;
  logic    s3_seq_equal;
  flow_t   s3_flow_out;

  assign s3_flow_in = s3_take_s4 ? s4_flow : s3_flow;

  always_comb begin
    if (!s3_take_s4) begin
      s3_tag_equal = (s3_op.tag == s3_flow.tag);
      s3_seq_equal = (s3_op.frame.seq == s3_flow.state.next_seq);
    end else if (s4_from_frame) begin
      s3_tag_equal = s3_tag_equal_frame;
      s3_seq_equal = s3_seq_equal_frame;
    end else begin
      s3_tag_equal = s3_tag_equal_keep;
      s3_seq_equal = s3_seq_equal_keep;
    end
  end

  hp_decide u_decide (
    .op_valid    (s3_valid),
    .kind        (s3_op.kind),
    .keyed       (s3_op.keyed),
    .tag         (s3_op.tag),
    .record      (s3_op.frame.record),
    .mergeable   (s3_op.frame.mergeable),
    .ack         (s3_op.frame.ack),
    .window      (s3_op.frame.window),
    .psh         (s3_op.frame.psh),
    .pay_len     (s3_op.frame.pay_len),
    .pay_sum     (s3_op.frame.pay_sum),
    .end_seq     (s3_end_seq),
    .tag_read    (s3_tag_read),
    .flow_kept   (s3_flow),
    .flow_bypass (s4_flow),
    .take_bypass (s3_take_s4),
    .tag_equal   (s3_tag_equal),
    .seq_equal   (s3_seq_equal),
    .store_short (store_short_q),
    .tag_room    (tag_room),
    .slot_room   (slot_room),
    .flow_out    (s3_flow_out),
    .action      (s3_action)
  );

  // The operation in S3 forwards its result unless it is a pressure or
  // timeout operation that misses its chain
  assign s3_forward = s3_op.keyed && ((s3_op.kind == KIND_FRAME) || s3_action.retire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_action <= '0;
    end else begin
      s4_valid  <= s3_valid;
      s4_action <= s3_action;
    end
  end

  // Flush records of the chain as it stood and of the frame alone
  flush_t chain_flush;
  flush_t frame_flush;

  assign chain_flush.head    = s3_flow_in.state.head;
  assign chain_flush.tail    = s3_flow_in.state.tail;
  assign chain_flush.merged  = (s3_flow_in.state.head != s3_flow_in.state.tail);
  assign chain_flush.pay_len = {1'b0, s3_flow_in.state.pay_len_m1} + 15'd1;
  assign chain_flush.pay_sum = s3_flow_in.state.pay_sum;
  assign chain_flush.ack     = s3_flow_in.state.ack;
  assign chain_flush.window  = s3_flow_in.state.window;
  assign chain_flush.psh     = s3_flow_in.state.psh;

  assign frame_flush.head    = s3_op.frame.record;
  assign frame_flush.tail    = s3_op.frame.record;
  assign frame_flush.merged  = 1'b0;
  assign frame_flush.pay_len = {3'b000, s3_op.frame.pay_len};
  assign frame_flush.pay_sum = s3_op.frame.pay_sum;
  assign frame_flush.ack     = s3_op.frame.ack;
  assign frame_flush.window  = s3_op.frame.window;
  assign frame_flush.psh     = s3_op.frame.psh;

  always_ff @(posedge clk) begin
    s4_kind        <= s3_op.kind;
    s4_keyed       <= s3_op.keyed;
    s4_forward     <= s3_forward;
    s4_index       <= s3_op.index;
    s4_flow        <= s3_flow_out;
    s4_from_frame  <= s3_action.append | s3_action.install | s3_action.restart;
    s4_chain_flush <= chain_flush;
    s4_chain_tail  <= s3_flow_in.state.tail;
    s4_frame_flush <= frame_flush;
  end

  // -------------------------------------------------------------------------
  // S4: links and flushes
  // -------------------------------------------------------------------------
  logic       s4_advance;
  logic       s4_chain_first;
  flush_t     s4_first;

  assign s4_advance     = s4_valid;
  assign s4_chain_first = s4_action.restart || s4_action.retire;
  assign s4_first       = s4_chain_first ? s4_chain_flush : s4_frame_flush;

  // Datagrams go to the page store's queue. A merged chain needs a patch
  // entry for its header fields, and without room for one it is pushed
  // unmerged, so that its frames leave one by one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_push <= 2'd0;
    end else begin
      queue_push <= s4_advance ? s4_flush_entries : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    queue_first_head   <= s4_first.head;
    queue_first_tail   <= s4_first.tail;
    queue_first_merged <= s4_advance && s4_chain_first && s4_chain_flush.merged && patch_room;
    queue_second_head  <= s4_frame_flush.head;
    queue_pay_len      <= s4_first.pay_len;
    queue_pay_sum      <= s4_first.pay_sum;
    queue_ack          <= s4_first.ack;
    queue_window       <= s4_first.window;
    queue_psh          <= s4_first.psh;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid          <= 1'b0;
      stat_flush_size     <= 1'b0;
      stat_flush_gap      <= 1'b0;
      stat_flush_nonmerge <= 1'b0;
      stat_flush_pressure <= 1'b0;
      stat_flush_timeout  <= 1'b0;
    end else begin
      link_valid          <= s4_advance && s4_action.append;
      stat_flush_size     <= s4_advance && s4_action.cause == CAUSE_SIZE;
      stat_flush_gap      <= s4_advance && s4_action.cause == CAUSE_GAP;
      stat_flush_nonmerge <= s4_advance && s4_action.cause == CAUSE_NONMERGE;
      stat_flush_pressure <= s4_advance && s4_action.cause == CAUSE_PRESSURE;
      stat_flush_timeout  <= s4_advance && s4_action.cause == CAUSE_TIMEOUT;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_advance) begin
      link_prev <= s4_chain_tail;
      link_next <= s4_frame_flush.head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid   <= 1'b0;
      s5_append  <= 1'b0;
      s5_install <= 1'b0;
      s5_restart <= 1'b0;
      s5_retire  <= 1'b0;
      s5_own     <= 1'b0;
    end else begin
      s5_valid   <= s4_valid;
      s5_append  <= s4_action.append;
      s5_install <= s4_action.install;
      s5_restart <= s4_action.restart;
      s5_retire  <= s4_action.retire;
      s5_own     <= s4_action.own;
    end
  end

  always_ff @(posedge clk) begin
    s5_keyed      <= s4_keyed;
    s5_forward    <= s4_forward;
    s5_index      <= s4_index;
    s5_flow       <= s4_flow;
    s5_record     <= s4_frame_flush.head;
    s5_chain_head <= s4_chain_flush.head;
  end

  // -------------------------------------------------------------------------
  // S5: write-back
  // -------------------------------------------------------------------------
  logic       s5_advance;
  logic [7:0] chain_records;

  assign s5_advance  = s5_valid;
  assign state_write = s5_advance && (s5_append || s5_install || s5_restart);
  assign tag_push    = s5_advance && s5_install;

  hp_flow_table u_flow_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .set_enable       (s5_advance && (s5_install || s5_restart)),
    .set_reuse        (s5_restart),
    .set_head         (s5_record),
    .set_index        (s5_index),
    .add_enable       (s5_advance && s5_append),
    .add_head         (s5_chain_head),
    .clear_enable     (s5_advance && (s5_restart || s5_retire)),
    .clear_head       (s5_chain_head),
    .clear_records    (chain_records),
    .install_next     (s4_action.install),
    .slot_room        (slot_room),
    .flow_timeout     (flow_timeout_q),
    .store_low        (store_low_q),
    .pressure_request (pressure_request),
    .pressure_index   (pressure_index),
    .pressure_head    (pressure_head),
    .pressure_take    (take_pressure),
    .timeout_request  (timeout_request),
    .timeout_index    (timeout_index),
    .timeout_head     (timeout_head),
    .timeout_take     (take_timeout),
    .pressure_done    (s4_advance && s4_kind == KIND_PRESSURE),
    .pressure_flushed (s4_action.retire)
  );

  // Records of the datagrams that S4 queued, counted here because the
  // chain's record count is complete only once the older appends have left
  // S5
  assign flush_records = !s5_advance ? 9'd0 :
                         ((s5_restart || s5_retire) ? {1'b0, chain_records} : 9'd0) + {8'd0, s5_own};

  // Write-back register: the regfile gives no defined read of an address
  // written on the same edge, so S5's result stays one more cycle for S2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= s5_valid && s5_forward;
    end
  end

  always_ff @(posedge clk) begin
    wb_index <= s5_index;
    wb_flow  <= s5_flow;
  end

  // -------------------------------------------------------------------------
  // Invariants
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) if (core_rst_n) begin
    assert (!(tag_read && tag_drain)) else $error("tag table read and written in one cycle");
    assert (!(tag_push && !s5_keyed)) else $error("tag write without a flow index");
  end

endmodule
