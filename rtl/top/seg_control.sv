// ---------------------------------------------------------------------------
// seg_control.sv
// Per-port datagram contexts and segment cutting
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

  // Back pressure from the ring write stage
  input  logic             stall,

  // Segment starts, and at most one close per port waiting for its header
  output logic             prepare_valid,
  output logic [1:0]       prepare_port,
  output logic [11:0]      prepare_length,
  output logic             prepare_first,
  output logic             prepare_last,
  input  logic [3:0]       header_busy,
  output logic             close_issue,
  output logic [1:0]       close_port,

  // Header capture and datagram fields
  output logic             capture_first,
  output logic             capture_second,
  output logic [1:0]       capture_port,
  output logic [511:0]     capture_data,
  output logic             decode_valid,
  output logic             decode_tcp,
  output logic [6:0]       decode_header_length,
  output logic [5:0]       decode_ip_length,
  output logic [15:0]      decode_id,
  output logic [31:0]      decode_seq,
  output logic [7:0]       decode_flags,

  // Payload operation to the rotator
  output logic             op_valid,
  output logic [1:0]       op_port,
  output logic [511:0]     op_data,
  output logic [63:0]      op_mask,
  output logic [5:0]       op_shift,
  output logic [11:0]      op_frame_pos,
  output logic [6:0]       op_count,
  output logic             op_segment_start,
  output logic             op_close,
  output logic             op_overrun,
  output logic [11:0]      op_segment_length,
  output logic             op_segment_first,
  output logic             op_segment_last,

  output logic             stat_s_datagram,
  output logic [3:0]       stat_tx_mtu_drop
);

  typedef enum logic [1:0] {
    PHASE_START,
    PHASE_BODY,
    PHASE_SKIP
  } phase_t;

  typedef struct packed {
    phase_t      phase;
    logic        limit_abort;
    logic        beat_done;
    logic        capture;
    logic [5:0]  pos;
    logic [11:0] seg_left;
    logic [16:0] pay_left;
    logic [11:0] frame_pos;
    logic [11:0] seg_size;
    logic [6:0]  header_length;
    logic        seg_first;
  } context_t;

  localparam logic [11:0] PASS_SEGMENT = 12'hFFF;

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

  context_t [3:0] contexts;
  context_t       current;

  typedef enum logic [1:0] {
    KIND_DECODE,
    KIND_PAYLOAD,
    KIND_SKIP
  } kind_t;

  typedef struct packed {
    kind_t        kind;
    logic [1:0]   port;
    logic [511:0] data;
    logic [6:0]   length;
    logic         last;
    context_t     snapshot;
    logic [6:0]   count;
    logic         close;
    logic         pay_done;
    logic         overrun;
    logic         pop;
  } issue_t;

  issue_t issued;
  logic   issued_valid;

  logic [6:0] avail;
  logic [6:0] seg_clip;
  logic [6:0] pay_clip;
  logic [6:0] count;
  logic       seg_hit;
  logic       pay_hit;
  logic       beat_end_hit;
  logic       pay_done;
  logic       close;
  logic       overrun;
  logic       near_end;
  logic       port_busy;
  logic       issue;
  logic       pop;
  kind_t      kind;

  assign current = contexts[head_port];

  always_comb begin
    if (current.beat_done | ({1'b0, current.pos} >= head_length)) begin
      avail = 7'd0;
    end else begin
      avail = head_length - {1'b0, current.pos};
    end
    seg_clip = (current.seg_left > 12'd64) ? 7'd64 : current.seg_left[6:0];
    pay_clip = (current.pay_left > 17'd64) ? 7'd64 : current.pay_left[6:0];

    count = avail;
    if (seg_clip < count) begin
      count = seg_clip;
    end
    if (pay_clip < count) begin
      count = pay_clip;
    end

    seg_hit      = current.seg_left == {5'd0, count};
    pay_hit      = current.pay_left == {10'd0, count};
    beat_end_hit = count == avail;
    pay_done     = pay_hit | (head_last & beat_end_hit);
    close        = seg_hit | pay_done;
    overrun        = current.limit_abort & pay_hit & ~(head_last & beat_end_hit);
    near_end     = (current.seg_left <= 12'd64) | (current.pay_left <= 17'd64) | head_last;
  end

  always_comb begin
    case (current.phase)
      PHASE_START: kind = KIND_DECODE;
      PHASE_BODY:  kind = KIND_PAYLOAD;
      default:     kind = KIND_SKIP;
    endcase
  end

  // A port issues at most every other cycle, so its context is written back
  // before its next operation reads it.
  assign port_busy = (issued_valid & (issued.port == head_port))
                   | (header_busy[head_port] & ((kind == KIND_DECODE) | ((kind == KIND_PAYLOAD) & near_end)));
  assign issue     = head_valid & ~stall & ~port_busy;

  always_comb begin
    case (kind)
      KIND_DECODE:  pop = 1'b0;
      KIND_PAYLOAD: pop = beat_end_hit | pay_done;
      default:      pop = 1'b1;
    endcase
  end

  assign head_pop    = issue & pop;
  assign close_issue = issue & (kind == KIND_PAYLOAD) & close;
  assign close_port  = head_port;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issued_valid <= 1'b0;
    end else if (!stall) begin
      issued_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      issued.kind     <= kind;
      issued.port     <= head_port;
      issued.data     <= head_data;
      issued.length   <= head_length;
      issued.last     <= head_last;
      issued.snapshot <= current;
      issued.count    <= count;
      issued.close    <= close;
      issued.pay_done <= pay_done;
      issued.overrun    <= overrun;
      issued.pop      <= pop;
    end
  end

  // ===========================================================================
  // Decode of the first beat
  // ===========================================================================

  logic [63:0][7:0] beat;
  logic [15:0]      ethertype;
  logic [3:0]       version;
  logic [3:0]       ihl;
  logic [15:0]      total_length;
  logic             more_fragments;
  logic [12:0]      fragment_offset;
  logic [7:0]       protocol;
  logic [3:0]       data_offset;
  logic [31:0]      seq;
  logic [7:0]       tcp_flags;
  logic [6:0]       ip_length;
  logic [6:0]       header_length;
  logic             ipv4;
  logic             tcp;
  logic             header_present;
  logic             over_mtu;
  logic [12:0]      segment_size;
  logic [11:0]      mtu;
  logic [7:0]       payload_start;

  assign beat            = issued.data;
  assign ethertype       = {beat[0], beat[1]};
  assign version         = beat[4][7:4];
  assign ihl             = beat[4][3:0];
  assign total_length    = {beat[6], beat[7]};
  assign more_fragments  = beat[10][5];
  assign fragment_offset = {beat[10][4:0], beat[11]};
  assign protocol        = beat[13];
  assign ip_length       = {1'b0, ihl, 2'b00};
  assign mtu             = cfg_mtu[issued.port];

  // IP headers up to 44 bytes keep the TCP fields inside the first beat
  always_comb begin
    data_offset = '0;
    seq         = '0;
    tcp_flags   = '0;
    for (int length_words = 5; length_words <= 11; length_words++) begin
      if (ihl == 4'(length_words)) begin
        seq         = {beat[8 + 4*length_words], beat[9 + 4*length_words],
                       beat[10 + 4*length_words], beat[11 + 4*length_words]};
        data_offset = beat[16 + 4*length_words][7:4];
        tcp_flags   = beat[17 + 4*length_words];
      end
    end
  end

  assign header_length  = ip_length + {1'b0, data_offset, 2'b00};
  assign payload_start  = 8'd4 + {1'b0, header_length};
  assign ipv4           = (ethertype == 16'h0800) & (version == 4'd4) & (ihl >= 4'd5);
  assign header_present = (payload_start <= 8'd64) ? ({1'b0, issued.length} >= payload_start) : ~issued.last;
  assign tcp            = ipv4 & (ihl <= 4'd11) & (protocol == 8'd6) & ~more_fragments
                        & (fragment_offset == 13'd0) & (data_offset >= 4'd5)
                        & (header_length <= 7'd80) & (total_length >= {9'd0, header_length})
                        & header_present;
  assign over_mtu       = total_length > {4'd0, mtu};
  assign segment_size   = mss_base[issued.port] - {6'd0, header_length};

  logic decode_now;

  assign decode_now = issued_valid & ~stall & (issued.kind == KIND_DECODE);

  // ===========================================================================
  // Context write-back
  // ===========================================================================

  context_t updated;
  logic     datagram_end;
  logic     drop;

  always_comb begin
    updated = issued.snapshot;
    drop    = 1'b0;

    case (issued.kind)
      KIND_DECODE: begin
        updated.phase         = PHASE_BODY;
        updated.limit_abort   = 1'b0;
        updated.beat_done     = 1'b0;
        updated.capture       = 1'b0;
        updated.seg_first     = 1'b1;
        if (tcp) begin
          updated.header_length = header_length;
          updated.frame_pos     = 12'd14 + {5'd0, header_length};
          updated.pay_left      = {1'b0, total_length} - {10'd0, header_length};
          updated.seg_size      = (segment_size[12] | (segment_size < 13'd8)) ? 12'd8 : segment_size[11:0];
          updated.seg_left      = updated.seg_size;
          if (payload_start < 8'd64) begin
            updated.pos = payload_start[5:0];
          end else begin
            updated.pos       = payload_start[5:0];
            updated.beat_done = 1'b1;
            updated.capture   = payload_start > 8'd64;
          end
        end else begin
          updated.header_length = '0;
          updated.frame_pos     = 12'd14;
          updated.seg_size      = PASS_SEGMENT;
          updated.seg_left      = PASS_SEGMENT;
          updated.pos           = 6'd4;
          if (ipv4) begin
            updated.pay_left = {1'b0, total_length};
            if (over_mtu) begin
              updated.phase = PHASE_SKIP;
              drop          = 1'b1;
            end
          end else begin
            updated.pay_left    = {5'd0, mtu};
            updated.limit_abort = 1'b1;
          end
        end
      end

      KIND_PAYLOAD: begin
        if (issued.pop) begin
          // A beat holding only header bytes keeps the payload start, and the
          // header capture, for the next beat
          if (issued.snapshot.beat_done) begin
            updated.beat_done = 1'b0;
          end else begin
            updated.pos     = '0;
            updated.capture = 1'b0;
          end
        end else begin
          updated.pos = issued.snapshot.pos + issued.count[5:0];
        end
        updated.pay_left = issued.snapshot.pay_left - {10'd0, issued.count};
        if (issued.close) begin
          updated.seg_left  = issued.snapshot.seg_size;
          updated.frame_pos = 12'd14 + {5'd0, issued.snapshot.header_length};
          updated.seg_first = 1'b0;
        end else begin
          updated.seg_left  = issued.snapshot.seg_left - {5'd0, issued.count};
          updated.frame_pos = issued.snapshot.frame_pos + {5'd0, issued.count};
        end
        if (issued.pay_done) begin
          updated.phase = PHASE_SKIP;
        end
        drop = issued.overrun;
      end

      default: ;
    endcase

    datagram_end = (issued.kind != KIND_DECODE) & issued.pop & issued.last;
    if (datagram_end) begin
      updated.phase = PHASE_START;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int port = 0; port < 4; port++) begin
        contexts[port]       <= '0;
        contexts[port].phase <= PHASE_START;
      end
      stat_s_datagram  <= 1'b0;
      stat_tx_mtu_drop <= '0;
    end else begin
      stat_s_datagram  <= issued_valid & ~stall & datagram_end;
      stat_tx_mtu_drop <= '0;
      if (issued_valid & ~stall) begin
        contexts[issued.port]             <= updated;
        stat_tx_mtu_drop[issued.port]     <= drop;
      end
    end
  end

  // ===========================================================================
  // Header capture
  // ===========================================================================

  assign capture_first        = decode_now;
  assign capture_second       = issued_valid & ~stall & (issued.kind == KIND_PAYLOAD) & issued.snapshot.capture
                              & ~issued.snapshot.beat_done;
  assign capture_port         = issued.port;
  assign capture_data         = issued.data;
  assign decode_valid         = decode_now;
  assign decode_tcp           = tcp;
  assign decode_header_length = tcp ? header_length : 7'd0;
  assign decode_ip_length     = ip_length[5:0];
  assign decode_id            = {beat[8], beat[9]};
  assign decode_seq           = seq;
  assign decode_flags         = tcp_flags;

  // ===========================================================================
  // Segment start
  // ===========================================================================

  // The first payload operation of a TCP segment predicts its length, which
  // holds unless the datagram ends before its IP total length.
  logic segment_opening;

  assign segment_opening = (issued.snapshot.frame_pos == 12'd14 + {5'd0, issued.snapshot.header_length})
                         & (issued.snapshot.header_length != 7'd0) & ~issued.snapshot.beat_done;
  assign prepare_valid   = issued_valid & ~stall & (issued.kind == KIND_PAYLOAD) & segment_opening & ~issued.close;
  assign prepare_port    = issued.port;
  assign prepare_first   = issued.snapshot.seg_first;
  assign prepare_last    = issued.snapshot.pay_left <= {5'd0, issued.snapshot.seg_size};
  assign prepare_length  = prepare_last ? issued.snapshot.pay_left[11:0] : issued.snapshot.seg_size;

  // ===========================================================================
  // Payload operation
  // ===========================================================================

  logic [63:0] range_mask;
  logic [6:0]  range_end;

  assign range_end = {1'b0, issued.snapshot.pos} + issued.count;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      range_mask[byte_index] = (7'(byte_index) >= {1'b0, issued.snapshot.pos}) & (7'(byte_index) < range_end);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_valid <= 1'b0;
    end else if (!stall) begin
      op_valid <= issued_valid & (issued.kind == KIND_PAYLOAD);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      op_port           <= issued.port;
      op_data           <= issued.data;
      op_mask           <= range_mask;
      op_shift          <= issued.snapshot.frame_pos[5:0] - issued.snapshot.pos;
      op_frame_pos      <= issued.snapshot.frame_pos;
      op_count          <= issued.count;
      op_segment_start  <= issued.snapshot.frame_pos == 12'd14 + {5'd0, issued.snapshot.header_length};
      op_close          <= issued.close;
      op_overrun          <= issued.overrun;
      op_segment_length <= issued.snapshot.frame_pos + {5'd0, issued.count}
                         - 12'd14 - {5'd0, issued.snapshot.header_length};
      op_segment_first  <= issued.snapshot.seg_first;
      op_segment_last   <= issued.pay_done;
    end
  end

endmodule
