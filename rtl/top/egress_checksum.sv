// ---------------------------------------------------------------------------
// egress_checksum.sv
// Merged datagram header fields and checksums
// ---------------------------------------------------------------------------

module egress_checksum (
  input  logic         clk,
  input  logic         rst_n,

  output logic         patch_full,
  input  logic         patch_push,
  input  logic [6:0]   patch_pay_offset,
  input  logic [14:0]  patch_pay_len,
  input  logic [15:0]  patch_pay_sum,
  input  logic [31:0]  patch_ack,
  input  logic [15:0]  patch_window,
  input  logic         patch_psh,

  input  logic         header_valid,
  input  logic [511:0] header_data,

  output logic         patch_ready,
  input  logic         patch_pop,
  output logic [15:0]  patch_total_len,
  output logic [15:0]  patch_ip_checksum,
  output logic [31:0]  patch_ack_out,
  output logic [15:0]  patch_window_out,
  output logic         patch_psh_out,
  output logic [15:0]  patch_tcp_checksum
);

  // ===========================================================================
  // Patch slots
  // ===========================================================================

  // Merged datagrams are patched in the order of their first frames. A slot
  // is filled by the walker with the first frame, takes the checksums of the
  // datagram's header chunk, and is freed when the output sends that chunk.
  // Four slots keep a merged datagram of two minimum frames every 3.2 cycles
  // from waiting for the one before it.
  localparam int SLOTS = 4;

  typedef struct packed {
    logic [15:0] total_len;
    logic [5:0]  options;
    logic [31:0] field_pair;
    logic [31:0] ack;
    logic [15:0] window;
    logic        psh;
  } fields_t;

  fields_t     slot_fields       [SLOTS];
  logic [15:0] slot_ip_checksum  [SLOTS];
  logic [15:0] slot_tcp_checksum [SLOTS];
  logic [SLOTS-1:0] slot_done;

  logic [SLOTS-1:0] push_slot;
  logic [SLOTS-1:0] header_slot;
  logic [SLOTS-1:0] read_slot;
  logic [2:0]       count;

  // Sums are reduced modulo 2^16 - 1 by carry-save adders whose carry out of
  // bit 15 re-enters at bit 0, so every term stays 16 bits wide and a single
  // end-around-carry add finishes each sum. A constant term stands for the
  // lengths subtracted.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain    = 17'(a) + 17'(b);
    plus_one = 16'(({a, 1'b1} + {b, 1'b1}) >> 1);
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  // The IPv4 total length is the stored payload offset less the six bytes
  // ahead of the IPv4 header, plus the payload. TCP options are the words
  // from stored byte 46 up to the payload. The fields of the TCP sum that do
  // not come from the header chunk are reduced here to a pair of terms:
  // acknowledge number, window, payload sum, PSH and the TCP length, which is
  // the payload offset and payload less 20.
  fields_t     pushed;
  logic [15:0] field_terms [7];
  logic [31:0] field_level1;
  logic [31:0] field_level2;
  logic [31:0] field_level3;
  logic [31:0] field_level4;
  logic [31:0] field_level5;

  always_comb begin
    field_terms[0] = patch_ack[31:16];
    field_terms[1] = patch_ack[15:0];
    field_terms[2] = patch_window;
    field_terms[3] = patch_pay_sum;
    field_terms[4] = {9'd0, patch_pay_offset};
    field_terms[5] = {1'b0, patch_pay_len};
    field_terms[6] = patch_psh ? 16'hfff3 : 16'hffeb;
    field_level1   = compress(field_terms[0], field_terms[1], field_terms[2]);
    field_level2   = compress(field_terms[3], field_terms[4], field_terms[5]);
    field_level3   = compress(field_level1[31:16], field_level1[15:0], field_level2[31:16]);
    field_level4   = compress(field_level3[31:16], field_level3[15:0], field_level2[15:0]);
    field_level5   = compress(field_level4[31:16], field_level4[15:0], field_terms[6]);
  end

  always_comb begin
    pushed.total_len  = {9'd0, patch_pay_offset} + {1'b0, patch_pay_len} - 16'd6;
    for (int k = 0; k < 6; k++) begin
      pushed.options[k] = 7'(46 + 2 * k) < patch_pay_offset;
    end
    pushed.field_pair = field_level5;
    pushed.ack        = patch_ack;
    pushed.window     = patch_window;
    pushed.psh        = patch_psh;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (patch_push & push_slot[s]) begin
        slot_fields[s] <= pushed;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_slot   <= SLOTS'(1);
      header_slot <= SLOTS'(1);
      read_slot   <= SLOTS'(1);
      count       <= 3'd0;
    end else begin
      if (patch_push) begin
        push_slot <= {push_slot[SLOTS-2:0], push_slot[SLOTS-1]};
      end
      if (header_valid) begin
        header_slot <= {header_slot[SLOTS-2:0], header_slot[SLOTS-1]};
      end
      if (patch_pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      count <= count + {2'd0, patch_push} - {2'd0, patch_pop};
    end
  end

  assign patch_full = (count == 3'(SLOTS));

  // ===========================================================================
  // Header capture
  // ===========================================================================

  // The header chunk starts at stored byte 2, so stored byte s is at byte
  // s - 2. The IPv4 header starts at stored byte 6 and the TCP header at 26.
  // Fields that are patched or zeroed are not kept.
  function automatic logic [15:0] stored_word(input logic [511:0] data, input int stored_byte);
    return {data[8*(stored_byte-2) +: 8], data[8*(stored_byte-1) +: 8]};
  endfunction

  logic [15:0]      ip_word     [8];
  logic [15:0]      tcp_word    [4];
  logic [11:0]      offset_flags;
  logic [2:0]       low_flags;
  logic [15:0]      urgent;
  logic [15:0]      option_word [6];
  logic             capture_valid;
  logic [SLOTS-1:0] capture_slot;
  // Bit 3 is PSH, which comes from the last frame
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      header_offset_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign header_offset_word = stored_word(header_data, 38);

  always_ff @(posedge clk) begin
    if (header_valid) begin
      ip_word[0]   <= stored_word(header_data, 6);
      ip_word[1]   <= stored_word(header_data, 10);
      ip_word[2]   <= stored_word(header_data, 12);
      ip_word[3]   <= stored_word(header_data, 14);
      ip_word[4]   <= stored_word(header_data, 18);
      ip_word[5]   <= stored_word(header_data, 20);
      ip_word[6]   <= stored_word(header_data, 22);
      ip_word[7]   <= stored_word(header_data, 24);
      tcp_word[0]  <= stored_word(header_data, 26);
      tcp_word[1]  <= stored_word(header_data, 28);
      tcp_word[2]  <= stored_word(header_data, 30);
      tcp_word[3]  <= stored_word(header_data, 32);
      offset_flags <= header_offset_word[15:4];
      low_flags    <= header_offset_word[2:0];
      urgent       <= stored_word(header_data, 44);
      for (int k = 0; k < 6; k++) begin
        option_word[k] <= stored_word(header_data, 46 + 2 * k);
      end
      capture_slot <= header_slot;
    end
  end

  // ===========================================================================
  // Sums
  // ===========================================================================

  localparam int IP_TERMS  = 9;
  localparam int TCP_TERMS = 18;

  fields_t     capture_fields;
  logic [15:0] ip_terms  [IP_TERMS];
  logic [15:0] tcp_terms [TCP_TERMS];

  always_comb begin
    capture_fields = '0;
    for (int s = 0; s < SLOTS; s++) begin
      capture_fields = capture_fields | ({$bits(fields_t){capture_slot[s]}} & slot_fields[s]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ip_terms[k] = ip_word[k];
    end
    ip_terms[8] = capture_fields.total_len;

    for (int k = 0; k < 4; k++) begin
      tcp_terms[k]     = ip_word[4 + k];
      tcp_terms[4 + k] = tcp_word[k];
    end
    for (int k = 0; k < 6; k++) begin
      tcp_terms[8 + k] = capture_fields.options[k] ? option_word[k] : 16'd0;
    end
    tcp_terms[14] = urgent;
    tcp_terms[15] = {offset_flags, 1'b0, low_flags};
    tcp_terms[16] = capture_fields.field_pair[31:16];
    tcp_terms[17] = capture_fields.field_pair[15:0];
  end

  // Carry-save trees, three terms into two per level
  function automatic int reduced(input int width);
    return 2 * (width / 3) + width % 3;
  endfunction

  function automatic int width_at(input int terms, input int level);
    int width;
    width = terms;
    for (int l = 0; l < level; l++) begin
      width = reduced(width);
    end
    return width;
  endfunction

  function automatic int levels(input int terms);
    int depth;
    int width;
    depth = 0;
    width = terms;
    while (width > 2) begin
      width = reduced(width);
      depth++;
    end
    return depth;
  endfunction

  localparam int IP_LEVELS  = levels(IP_TERMS);
  localparam int TCP_LEVELS = levels(TCP_TERMS);

  logic [15:0] ip_tree  [IP_LEVELS+1][IP_TERMS] /* verilator split_var */;
  logic [15:0] tcp_tree [TCP_LEVELS+1][TCP_TERMS] /* verilator split_var */;

  for (genvar k = 0; k < IP_TERMS; k++) begin : g_ip_term
    assign ip_tree[0][k] = ip_terms[k];
  end

  for (genvar l = 0; l < IP_LEVELS; l++) begin : g_ip_level
    localparam int WIDTH = width_at(IP_TERMS, l);
    for (genvar k = 0; k < WIDTH / 3; k++) begin : g_compress
      assign {ip_tree[l+1][2*k], ip_tree[l+1][2*k+1]} =
             compress(ip_tree[l][3*k], ip_tree[l][3*k+1], ip_tree[l][3*k+2]);
    end
    for (genvar k = 0; k < WIDTH % 3; k++) begin : g_pass
      assign ip_tree[l+1][2*(WIDTH/3)+k] = ip_tree[l][3*(WIDTH/3)+k];
    end
  end

  for (genvar k = 0; k < TCP_TERMS; k++) begin : g_tcp_term
    assign tcp_tree[0][k] = tcp_terms[k];
  end

  for (genvar l = 0; l < TCP_LEVELS; l++) begin : g_tcp_level
    localparam int WIDTH = width_at(TCP_TERMS, l);
    for (genvar k = 0; k < WIDTH / 3; k++) begin : g_compress
      assign {tcp_tree[l+1][2*k], tcp_tree[l+1][2*k+1]} =
             compress(tcp_tree[l][3*k], tcp_tree[l][3*k+1], tcp_tree[l][3*k+2]);
    end
    for (genvar k = 0; k < WIDTH % 3; k++) begin : g_pass
      assign tcp_tree[l+1][2*(WIDTH/3)+k] = tcp_tree[l][3*(WIDTH/3)+k];
    end
  end

  logic [15:0]      sum_ip  [2];
  logic [15:0]      sum_tcp [2];
  logic             sum_valid;
  logic [SLOTS-1:0] sum_slot;

  always_ff @(posedge clk) begin
    sum_ip[0]  <= ip_tree[IP_LEVELS][0];
    sum_ip[1]  <= ip_tree[IP_LEVELS][1];
    sum_tcp[0] <= tcp_tree[TCP_LEVELS][0];
    sum_tcp[1] <= tcp_tree[TCP_LEVELS][1];
    sum_slot   <= capture_slot;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (sum_valid & sum_slot[s]) begin
        slot_ip_checksum[s]  <= ~ones_add(sum_ip[0], sum_ip[1]);
        slot_tcp_checksum[s] <= ~ones_add(sum_tcp[0], sum_tcp[1]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      sum_valid     <= 1'b0;
      slot_done     <= '0;
    end else begin
      capture_valid <= header_valid;
      sum_valid     <= capture_valid;
      for (int s = 0; s < SLOTS; s++) begin
        if (sum_valid & sum_slot[s]) begin
          slot_done[s] <= 1'b1;
        end else if (patch_pop & read_slot[s]) begin
          slot_done[s] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  fields_t     head_fields;
  logic [15:0] head_ip_checksum;
  logic [15:0] head_tcp_checksum;

  always_comb begin
    head_fields       = '0;
    head_ip_checksum  = '0;
    head_tcp_checksum = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_fields       = head_fields       | ({$bits(fields_t){read_slot[s]}} & slot_fields[s]);
      head_ip_checksum  = head_ip_checksum  | ({16{read_slot[s]}} & slot_ip_checksum[s]);
      head_tcp_checksum = head_tcp_checksum | ({16{read_slot[s]}} & slot_tcp_checksum[s]);
    end
  end

  assign patch_ready        = |(slot_done & read_slot);
  assign patch_total_len    = head_fields.total_len;
  assign patch_ip_checksum  = head_ip_checksum;
  assign patch_ack_out      = head_fields.ack;
  assign patch_window_out   = head_fields.window;
  assign patch_psh_out      = head_fields.psh;
  assign patch_tcp_checksum = head_tcp_checksum;

  // Slots pushed and still waiting for their header chunk
  logic [2:0] awaiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting <= 3'd0;
    end else begin
      awaiting <= awaiting + {2'd0, patch_push} - {2'd0, header_valid};
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert (!(patch_push & patch_full & !patch_pop))
      else $error("egress_checksum: patch slot overwritten");
    assert (!(header_valid & (awaiting == 3'd0)))
      else $error("egress_checksum: header chunk without a patch slot");
    assert (!(patch_pop & !patch_ready))
      else $error("egress_checksum: patch taken before its checksum");
  end

endmodule
