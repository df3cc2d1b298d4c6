// ---------------------------------------------------------------------------
// seg_control.sv
// Per-TDEST datagram contexts and segment cutting
// ---------------------------------------------------------------------------

module seg_control (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic [3:0][11:0] cfg_mtu,
  input  logic [3:0][11:0] cfg_mss,

  // Input queue head
  input  logic             head_valid,
  input  logic [511:0]     head_data,
  input  logic [6:0]       head_length,
  input  logic             head_last,
  input  logic [1:0]       head_port,
  output logic             head_pop,

  // Port state
  input  logic [3:0]       port_space,
  input  logic [3:0]       carry_busy,
  input  logic [3:0][5:0]  carry_limit,
  input  logic [3:0][1:0]  carry_quarter,
  input  logic [3:0]       port_idle,

  // Operation in the execute stage
  output logic             op_write,
  output logic [1:0]       op_port,
  output logic [511:0]     op_data,
  output logic [5:0]       op_shift,
  output logic [11:0]      op_frame_pos,
  output logic [6:0]       op_frame_end,
  output logic [5:0]       op_pos,
  output logic [6:0]       op_end,
  output logic [6:0]       op_count,
  output logic             op_close,
  output logic             op_abort,
  output logic [11:0]      op_segment_length,
  output logic             op_segment_first,
  output logic             op_segment_last,

  // Header capture and datagram fields
  output logic             capture_first,
  output logic             capture_second,
  output logic             decode_valid,
  output logic [1:0]       decode_port,
  output logic             decode_tcp,
  output logic [6:0]       decode_header_length,
  output logic [5:0]       decode_ip_length,
  output logic [15:0]      decode_id,
  output logic [31:0]      decode_seq,
  output logic [7:0]       decode_offset_byte,
  output logic [7:0]       decode_flags,
  output logic             decode_keep_id,
  output logic             decode_keep_seq,

  output logic             stat_s_datagram,
  output logic [3:0]       stat_tx_mtu_drop
);

  typedef enum logic [1:0] {
    PHASE_START,
    PHASE_BODY,
    PHASE_SKIP
  } phase_t;

  typedef enum logic [1:0] {
    KIND_DECODE,
    KIND_PAYLOAD,
    KIND_SKIP
  } kind_t;

  typedef struct packed {
    phase_t      phase;
    logic        limit_abort;
    logic        beat_done;
    logic        capture;
    logic [5:0]  pos;
    logic [11:0] seg_left;
    logic [16:0] pay_left;
    logic [11:0] frame_pos;
    logic [6:0]  header_length;
    logic        seg_first;
    logic        second_part;
  } context_t;

  // Ends of the next operation within the beat, kept beside each context so
  // that the issue decision only compares them with the beat length
  typedef struct packed {
    logic [6:0] seg_end;
    logic [6:0] pay_end;
    logic       seg_small;
    logic       pay_small;
    logic       pay_zero;
    logic       seg_before_pay;
    logic       pay_before_seg;
  } bounds_t;

  localparam logic [11:0] PASS_SEGMENT = 12'hFFF;

  // Bytes left after an operation, limited to one beat, as {at most 64, value}
  function automatic logic [7:0] clip_less(input logic [16:0] value, input logic [6:0] count);
    logic [7:0] low;
    low = value[7:0] - {1'b0, count};
    if ((value[16:8] == 9'd0) & (low <= 8'd64)) begin
      return {1'b1, low[6:0]};
    end
    return {1'b0, 7'd64};
  endfunction

  function automatic bounds_t bounds_of(input logic [5:0] pos, input logic [7:0] seg_clip,
                                        input logic [7:0] pay_clip);
    bounds_t result;
    result.seg_end        = {1'b0, pos} + seg_clip[6:0];
    result.pay_end        = {1'b0, pos} + pay_clip[6:0];
    result.seg_small      = seg_clip[7];
    result.pay_small      = pay_clip[7];
    result.pay_zero       = pay_clip[7] & (pay_clip[6:0] == 7'd0);
    result.seg_before_pay = seg_clip[6:0] <= pay_clip[6:0];
    result.pay_before_seg = pay_clip[6:0] <= seg_clip[6:0];
    return result;
  endfunction

  // ===========================================================================
  // Segment size limits
  // ===========================================================================

  // The cut is the effective MSS less the option bytes, so the register
  // holds that MSS plus the 40 bytes of base headers.
  logic [3:0][12:0] mss_base;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mss_base <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if ((cfg_mss[port] > cfg_mtu[port] - 12'd40) & (cfg_mtu[port] >= 12'd48)) begin
          mss_base[port] <= {1'b0, cfg_mtu[port]};
        end else if (cfg_mss[port] < 12'd8) begin
          mss_base[port] <= 13'd48;
        end else begin
          mss_base[port] <= {1'b0, cfg_mss[port]} + 13'd40;
        end
      end
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================

  context_t [3:0]   contexts;
  bounds_t  [3:0]   bounds;
  logic [3:0][11:0] segment_sizes;
  context_t         current;
  bounds_t          bound;

  logic        op_valid;
  kind_t       op_kind;
  logic        op_pay_done;
  logic        op_pop;
  logic        op_last;
  logic [6:0]  op_length;
  logic [6:0]  op_header_length;
  logic        op_capture;
  logic        op_second_part;
  logic        decode_pending;
  logic        refresh_pending;
  logic [1:0]  refresh_port;

  logic       avail_zero;
  logic       seg_within;
  logic       pay_within;
  logic       beat_within_seg;
  logic       beat_within_pay;
  logic [6:0] beat_end;
  logic [6:0] end_pos;
  logic [7:0] frame_offset;
  logic [6:0] count;
  logic [5:0] shift;
  logic       seg_hit;
  logic       pay_hit;
  logic       beat_end_hit;
  logic       pay_done;
  logic       close;
  logic       overrun;
  logic       carry_ok;
  logic [3:0] blocked;
  logic       ready;
  logic       issue;
  logic       pop;
  kind_t      kind;

  assign current = contexts[head_port];
  assign bound   = bounds[head_port];

  // Each comparison against the beat length stands for one of the three
  // limits of the byte count: the beat, the segment and the payload.
  // seg_left is never zero in the body of a datagram.
  always_comb begin
    avail_zero = current.beat_done | ({1'b0, current.pos} >= head_length);
    if (avail_zero) begin
      seg_within      = 1'b0;
      pay_within      = bound.pay_zero;
      beat_within_seg = 1'b1;
      beat_within_pay = 1'b1;
      beat_end        = {1'b0, current.pos};
    end else begin
      seg_within      = bound.seg_end <= head_length;
      pay_within      = bound.pay_end <= head_length;
      beat_within_seg = head_length <= bound.seg_end;
      beat_within_pay = head_length <= bound.pay_end;
      beat_end        = head_length;
    end

    seg_hit      = bound.seg_small & seg_within & bound.seg_before_pay;
    pay_hit      = bound.pay_small & pay_within & bound.pay_before_seg;
    beat_end_hit = beat_within_seg & beat_within_pay;
    pay_done     = pay_hit | (head_last & beat_end_hit);
    close        = seg_hit | pay_done;
    overrun      = current.limit_abort & pay_hit & ~(head_last & beat_end_hit);

    if (beat_end_hit) begin
      end_pos = beat_end;
    end else if (bound.seg_before_pay) begin
      end_pos = bound.seg_end;
    end else begin
      end_pos = bound.pay_end;
    end
    count        = end_pos - {1'b0, current.pos};
    frame_offset = {2'd0, current.frame_pos[5:0]} - {2'd0, current.pos};
    shift        = frame_offset[5:0];
  end

  always_comb begin
    case (current.phase)
      PHASE_START: kind = KIND_DECODE;
      PHASE_BODY:  kind = KIND_PAYLOAD;
      default:     kind = KIND_SKIP;
    endcase
  end

  // A port issues at most every other cycle, and not while its decode or
  // the bounds that follow it are being written back, so every issue reads
  // a settled context.
  for (genvar port = 0; port < 4; port++) begin : g_blocked
    assign blocked[port] = (op_valid & (op_port == 2'(port)))
                         | (decode_pending & (decode_port == 2'(port)))
                         | (refresh_pending & (refresh_port == 2'(port)));
  end

  // The carry of an operation lands in the buffer that the port may still
  // be sending. Below the bytes already sent it may, but only when both
  // windows are turned by the same quarter, which changes between segments.
  assign carry_ok = ~carry_busy[head_port] | (current.frame_pos[5:0] == 6'd0)
                  | ((shift[5:4] == carry_quarter[head_port]) & (current.frame_pos[5:0] <= carry_limit[head_port]));

  always_comb begin
    case (kind)
      KIND_DECODE:  ready = port_idle[head_port];
      KIND_PAYLOAD: ready = port_space[head_port] & carry_ok;
      default:      ready = 1'b1;
    endcase
    case (kind)
      KIND_DECODE:  pop = 1'b0;
      KIND_PAYLOAD: pop = beat_end_hit | pay_done;
      default:      pop = 1'b1;
    endcase
  end

  assign issue    = head_valid & ready & ~blocked[head_port];
  assign head_pop = issue & pop;

  // The data register loads every cycle, so the issue decision fans out
  // only to the control fields.
  always_ff @(posedge core_clk) begin
    op_data <= head_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      op_kind          <= kind;
      op_port          <= head_port;
      op_pos           <= current.pos;
      op_end           <= end_pos;
      op_count         <= count;
      op_close         <= close;
      op_pay_done      <= pay_done;
      op_abort         <= overrun;
      op_pop           <= pop;
      op_last          <= head_last;
      op_length        <= head_length;
      op_frame_pos     <= current.frame_pos;
      op_frame_end     <= 7'(end_pos + frame_offset);
      op_shift         <= shift;
      op_header_length <= current.header_length;
      op_segment_first <= current.seg_first;
      op_capture       <= current.capture & ~current.beat_done;
      op_second_part   <= current.second_part;
    end
  end

  // ===========================================================================
  // Execute
  // ===========================================================================

  logic     payload_now;
  logic     decode_now;
  logic     datagram_end;
  context_t snapshot;
  context_t advanced;
  logic [7:0] seg_clip_next;
  logic [7:0] pay_clip_next;
  bounds_t  advanced_bounds;

  assign payload_now       = op_valid & (op_kind == KIND_PAYLOAD);
  assign op_write          = payload_now;
  assign op_segment_last   = op_pay_done;
  assign op_segment_length = op_frame_pos + {5'd0, op_count} - 12'd14 - {5'd0, op_header_length};
  assign decode_now        = op_valid & (op_kind == KIND_DECODE);
  assign capture_first     = decode_now & ~op_second_part;
  assign capture_second    = op_valid & (op_kind != KIND_DECODE) & op_capture;
  assign datagram_end      = op_valid & (op_kind != KIND_DECODE) & op_pop & op_last;

  // No other write reaches this context between issue and execute
  assign snapshot = contexts[op_port];

  always_comb begin
    advanced = snapshot;
    if (op_kind == KIND_PAYLOAD) begin
      if (op_pop) begin
        // A beat holding only header bytes keeps the payload start, and the
        // header capture, for the next beat
        if (snapshot.beat_done) begin
          advanced.beat_done = 1'b0;
        end else begin
          advanced.pos     = '0;
          advanced.capture = 1'b0;
        end
      end else begin
        advanced.pos = op_end[5:0];
      end
      advanced.pay_left = snapshot.pay_left - {10'd0, op_count};
      if (op_close) begin
        advanced.seg_left  = segment_sizes[op_port];
        advanced.frame_pos = 12'd14 + {5'd0, snapshot.header_length};
        advanced.seg_first = 1'b0;
      end else begin
        advanced.seg_left  = snapshot.seg_left - {5'd0, op_count};
        advanced.frame_pos = snapshot.frame_pos + {5'd0, op_count};
      end
      if (op_pay_done) begin
        advanced.phase = PHASE_SKIP;
      end
    end

    // A header whose second part arrives after a datagram without payload
    // is captured from the first skipped beat
    if (op_kind == KIND_SKIP) begin
      advanced.capture = 1'b0;
    end

    // The first beat of a split header is skipped, and the next beat of the
    // port is decoded as its second part
    if ((op_kind == KIND_SKIP) & snapshot.second_part) begin
      advanced.phase = PHASE_START;
    end

    if (datagram_end) begin
      advanced.phase = PHASE_START;
    end
  end

  // The next bounds come from the operation's own fields, in parallel with
  // the new counts above
  assign seg_clip_next   = op_close ? clip_less({5'd0, segment_sizes[op_port]}, 7'd0)
                                    : clip_less({5'd0, snapshot.seg_left}, op_count);
  assign pay_clip_next   = clip_less(snapshot.pay_left, op_count);
  assign advanced_bounds = bounds_of(advanced.pos, seg_clip_next, pay_clip_next);

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic [63:0][7:0] beat;
  logic [15:0]      ethertype;
  logic [3:0]       version;
  logic [3:0]       beat_ihl;
  logic [15:0]      beat_total_length;
  logic             more_fragments;
  logic [12:0]      fragment_offset;
  logic [7:0]       protocol;
  logic [3:0]       ihl;
  logic [15:0]      total_length;
  logic [7:0]       offset_byte;
  logic [3:0]       data_offset;
  logic [31:0]      seq;
  logic [7:0]       tcp_flags;
  logic [6:0]       ip_length;
  logic [6:0]       header_length;
  logic [7:0]       payload_start;
  logic             ipv4;
  logic             tcp_packet;
  logic             split;
  logic             tcp;
  logic             header_present;

  assign beat              = op_data;
  assign ethertype         = {beat[0], beat[1]};
  assign version           = beat[4][7:4];
  assign beat_ihl          = beat[4][3:0];
  assign beat_total_length = {beat[6], beat[7]};
  assign more_fragments    = beat[10][5];
  assign fragment_offset   = {beat[10][4:0], beat[11]};
  assign protocol          = beat[13];

  // The second part of a split header takes the IP header length and the
  // total length that the first part left in the context
  assign ihl          = op_second_part ? op_header_length[5:2] : beat_ihl;
  assign total_length = op_second_part ? snapshot.pay_left[15:0] : beat_total_length;
  assign ip_length    = {1'b0, ihl, 2'b00};

  // From IHL 12 the TCP offset byte and flags lie in the second beat, and
  // from IHL 14 the sequence number too. The second part selects last, so
  // that the first beat's decode keeps its own depth.
  always_comb begin
    offset_byte = '0;
    seq         = '0;
    tcp_flags   = '0;
    for (int length_words = 5; length_words <= 13; length_words++) begin
      if (beat_ihl == 4'(length_words)) begin
        seq = {beat[8 + 4*length_words], beat[9 + 4*length_words],
               beat[10 + 4*length_words], beat[11 + 4*length_words]};
      end
    end
    for (int length_words = 5; length_words <= 11; length_words++) begin
      if (beat_ihl == 4'(length_words)) begin
        offset_byte = beat[16 + 4*length_words];
        tcp_flags   = beat[17 + 4*length_words];
      end
    end
    if (op_second_part) begin
      for (int length_words = 14; length_words <= 15; length_words++) begin
        if (op_header_length[5:2] == 4'(length_words)) begin
          seq = {beat[4*length_words - 56], beat[4*length_words - 55],
                 beat[4*length_words - 54], beat[4*length_words - 53]};
        end
      end
      for (int length_words = 12; length_words <= 15; length_words++) begin
        if (op_header_length[5:2] == 4'(length_words)) begin
          offset_byte = beat[4*length_words - 48];
          tcp_flags   = beat[4*length_words - 47];
        end
      end
    end
  end

  assign data_offset   = offset_byte[7:4];
  assign header_length = ip_length + {1'b0, data_offset, 2'b00};
  assign payload_start = 8'd4 + {1'b0, header_length};
  assign ipv4          = (ethertype == 16'h0800) & (version == 4'd4) & (beat_ihl >= 4'd5);
  assign tcp_packet    = ipv4 & (protocol == 8'd6) & ~more_fragments & (fragment_offset == 13'd0);

  always_comb begin
    if (op_second_part) begin
      header_present = payload_start <= {1'b0, op_length} + 8'd64;
    end else if (payload_start <= 8'd64) begin
      header_present = {1'b0, op_length} >= payload_start;
    end else begin
      header_present = ~op_last;
    end
  end

  // A TCP packet with an IP header over 44 bytes, which has room behind it
  // for a TCP header, is decoded in two parts, the second on its next beat
  assign split = ~op_second_part & tcp_packet & (beat_ihl >= 4'd12) & ~op_last
               & (beat_total_length >= {10'd0, beat_ihl, 2'b00} + 16'd20);
  assign tcp   = (op_second_part | (tcp_packet & (beat_ihl <= 4'd11)))
               & (data_offset >= 4'd5) & (header_length <= 7'd80)
               & (total_length >= {9'd0, header_length}) & header_present;

  // Decode results are registered and written back one cycle later, while
  // the port stays blocked.
  logic        decode_split;
  logic        decode_second_part;
  logic        decode_ipv4;
  logic        decode_over_mtu;
  logic [15:0] decode_total_length;
  logic [7:0]  decode_payload_start;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decode_pending <= 1'b0;
    end else begin
      decode_pending <= decode_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (decode_now) begin
      decode_port          <= op_port;
      decode_split         <= split;
      decode_second_part   <= op_second_part;
      decode_tcp           <= tcp;
      decode_ipv4          <= ipv4 | op_second_part;
      decode_over_mtu      <= total_length > {4'd0, cfg_mtu[op_port]};
      decode_header_length <= tcp ? header_length : (op_second_part ? 7'd60 : 7'd0);
      decode_ip_length     <= ip_length[5:0];
      decode_total_length  <= total_length;
      decode_payload_start <= payload_start;
      decode_id            <= {beat[8], beat[9]};
      decode_seq           <= seq;
      decode_offset_byte   <= offset_byte;
      decode_flags         <= tcp_flags;
      decode_keep_id       <= op_second_part;
      decode_keep_seq      <= op_second_part & ~ihl[1];
    end
  end

  assign decode_valid = decode_pending;

  logic [12:0] segment_size;
  logic [11:0] started_size;
  context_t    started;
  logic        decode_drop;

  assign segment_size = mss_base[decode_port] - {6'd0, decode_header_length};

  // A packet that proves not to be TCP on its second beat is sent unchanged,
  // with its first 60 bytes from the captured header because its first beat
  // has already left the queue.
  always_comb begin
    started             = '0;
    started_size        = PASS_SEGMENT;
    started.phase       = PHASE_BODY;
    started.seg_first   = 1'b1;
    decode_drop         = 1'b0;
    if (decode_split) begin
      started.phase         = PHASE_SKIP;
      started.second_part   = 1'b1;
      started.header_length = {1'b0, decode_ip_length};
      started.pay_left      = {1'b0, decode_total_length};
    end else if (decode_tcp) begin
      started.header_length = decode_header_length;
      started.frame_pos     = 12'd14 + {5'd0, decode_header_length};
      started.pay_left      = {1'b0, decode_total_length} - {10'd0, decode_header_length};
      started_size          = (segment_size[12] | (segment_size < 13'd8)) ? 12'd8 : segment_size[11:0];
      started.seg_left      = started_size;
      started.pos           = decode_payload_start[5:0];
      started.beat_done     = (decode_payload_start >= 8'd64) & ~decode_second_part;
      started.capture       = decode_payload_start > 8'd64;
    end else begin
      started.header_length = decode_header_length;
      started.frame_pos     = 12'd14 + {5'd0, decode_header_length};
      started.seg_left      = PASS_SEGMENT;
      started.pos           = decode_second_part ? 6'd0 : 6'd4;
      if (decode_ipv4) begin
        started.pay_left = {1'b0, decode_total_length} - {10'd0, decode_header_length};
        if (decode_over_mtu) begin
          started.phase = PHASE_SKIP;
          decode_drop   = 1'b1;
        end
      end else begin
        started.pay_left    = {5'd0, cfg_mtu[decode_port]};
        started.limit_abort = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Context write-back
  // ===========================================================================

  // The bounds of a started context are formed one cycle after it is
  // written, while its port is still blocked.
  context_t refreshed;
  bounds_t  refreshed_bounds;

  assign refreshed        = contexts[refresh_port];
  assign refreshed_bounds = bounds_of(refreshed.pos, clip_less({5'd0, refreshed.seg_left}, 7'd0),
                                      clip_less(refreshed.pay_left, 7'd0));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refresh_pending <= 1'b0;
      refresh_port    <= '0;
    end else begin
      refresh_pending <= decode_pending;
      refresh_port    <= decode_port;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      contexts         <= '0;
      bounds           <= '0;
      segment_sizes    <= '0;
      stat_s_datagram  <= 1'b0;
      stat_tx_mtu_drop <= '0;
    end else begin
      stat_s_datagram <= datagram_end;
      for (int port = 0; port < 4; port++) begin
        stat_tx_mtu_drop[port] <= (payload_now & op_abort & (op_port == 2'(port)))
                                | (decode_pending & decode_drop & (decode_port == 2'(port)));
        if (op_valid & (op_kind != KIND_DECODE) & (op_port == 2'(port))) begin
          contexts[port] <= advanced;
          bounds[port]   <= advanced_bounds;
        end else if (decode_pending & (decode_port == 2'(port))) begin
          contexts[port]      <= started;
          segment_sizes[port] <= started_size;
        end else if (refresh_pending & (refresh_port == 2'(port))) begin
          bounds[port] <= refreshed_bounds;
        end
      end
    end
  end

endmodule
