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
  // Patch queue
  // ===========================================================================

  // Entries are pushed in datagram order by the walker. Header chunks reach
  // the checksum stages in the same order, and the output takes each entry
  // with its datagram's first beat.
  typedef struct packed {
    logic [6:0]  pay_offset;
    logic [14:0] pay_len;
    logic [15:0] pay_sum;
  } payload_t;

  typedef struct packed {
    logic [31:0] ack;
    logic [15:0] window;
    logic        psh;
  } last_t;

  payload_t    entry_payload [2];
  last_t       entry_last    [2];
  logic [15:0] entry_total_len    [2];
  logic [15:0] entry_ip_checksum  [2];
  logic [15:0] entry_tcp_checksum [2];
  logic [1:0]  entry_done;
  logic [1:0]  count;
  logic        write_slot;
  logic        sum_slot;
  logic        read_slot;
  logic        result_valid;
  logic        result_slot;
  logic [15:0] result_total_len;
  logic [15:0] result_ip_checksum;
  logic [15:0] result_tcp_checksum;

  assign patch_full = count == 2'd2;

  always_ff @(posedge clk) begin
    if (patch_push) begin
      entry_payload[write_slot] <= {patch_pay_offset, patch_pay_len, patch_pay_sum};
      entry_last[write_slot]    <= {patch_ack, patch_window, patch_psh};
    end
    if (result_valid) begin
      entry_total_len[result_slot]    <= result_total_len;
      entry_ip_checksum[result_slot]  <= result_ip_checksum;
      entry_tcp_checksum[result_slot] <= result_tcp_checksum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 2'd0;
      write_slot <= 1'b0;
      sum_slot   <= 1'b0;
      read_slot  <= 1'b0;
      entry_done <= 2'd0;
    end else begin
      count <= count + {1'b0, patch_push} - {1'b0, patch_pop};
      if (patch_push) begin
        write_slot <= !write_slot;
      end
      if (header_valid) begin
        sum_slot <= !sum_slot;
      end
      if (patch_pop) begin
        read_slot <= !read_slot;
      end
      for (int i = 0; i < 2; i++) begin
        if (result_valid & (result_slot == i[0])) begin
          entry_done[i] <= 1'b1;
        end else if (patch_pop & (read_slot == i[0])) begin
          entry_done[i] <= 1'b0;
        end
      end
    end
  end

  last_t oldest;

  assign oldest             = entry_last[read_slot];
  assign patch_ready        = (count != 2'd0) & entry_done[read_slot];
  assign patch_total_len    = entry_total_len[read_slot];
  assign patch_ip_checksum  = entry_ip_checksum[read_slot];
  assign patch_tcp_checksum = entry_tcp_checksum[read_slot];
  assign patch_ack_out      = oldest.ack;
  assign patch_window_out   = oldest.window;
  assign patch_psh_out      = oldest.psh;

  // ===========================================================================
  // Header words
  // ===========================================================================

  // The header chunk holds stored bytes 0 to 63. The IPv4 header starts at
  // stored byte 6 and the TCP header at 26; options end before byte 58.
  payload_t fields;
  last_t    last;

  assign fields = entry_payload[sum_slot];
  assign last   = entry_last[sum_slot];

  function automatic logic [15:0] word_at(input logic [511:0] data, input int byte_index);
    return {data[8*byte_index +: 8], data[8*(byte_index+1) +: 8]};
  endfunction

  logic [15:0] total_len;
  logic [15:0] tcp_len;
  logic [7:0]  flags;
  logic [15:0] option_word [6];

  assign total_len = {9'd0, fields.pay_offset} + {1'b0, fields.pay_len} - 16'd6;
  assign tcp_len   = {9'd0, fields.pay_offset} + {1'b0, fields.pay_len} - 16'd26;
  assign flags     = {header_data[8*39+4 +: 4], last.psh, header_data[8*39 +: 3]};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      option_word[k] = (7'(46 + 2 * k) < fields.pay_offset) ? word_at(header_data, 46 + 2 * k) : 16'd0;
    end
  end

  // ===========================================================================
  // Sum stages
  // ===========================================================================

  logic        stage1_valid;
  logic        stage1_slot;
  logic [17:0] ip_fixed;
  logic [17:0] address_sum;
  logic [17:0] tcp_fixed;
  logic [17:0] tcp_options;
  logic [17:0] tcp_tail;
  logic [17:0] tcp_patched;
  logic [15:0] stage1_total_len;
  logic [15:0] stage1_tcp_len;

  always_ff @(posedge clk) begin
    stage1_slot      <= sum_slot;
    stage1_total_len <= total_len;
    stage1_tcp_len   <= tcp_len;
    ip_fixed    <= 18'(word_at(header_data, 6)) + 18'(word_at(header_data, 10)) +
                   18'(word_at(header_data, 12)) + 18'(word_at(header_data, 14));
    address_sum <= 18'(word_at(header_data, 18)) + 18'(word_at(header_data, 20)) +
                   18'(word_at(header_data, 22)) + 18'(word_at(header_data, 24));
    tcp_fixed   <= 18'(word_at(header_data, 26)) + 18'(word_at(header_data, 28)) +
                   18'(word_at(header_data, 30)) + 18'(word_at(header_data, 32));
    tcp_options <= 18'(word_at(header_data, 44)) + 18'(option_word[0]) +
                   18'(option_word[1]) + 18'(option_word[2]);
    tcp_tail    <= 18'(option_word[3]) + 18'(option_word[4]) +
                   18'(option_word[5]) + 18'(fields.pay_sum);
    tcp_patched <= 18'(last.ack[31:16]) + 18'(last.ack[15:0]) +
                   18'({header_data[8*38 +: 8], flags}) + 18'(last.window);
  end

  logic        stage2_valid;
  logic        stage2_slot;
  logic [19:0] ip_sum2;
  logic [19:0] tcp_sum2a;
  logic [19:0] tcp_sum2b;
  logic [15:0] stage2_total_len;

  always_ff @(posedge clk) begin
    stage2_slot      <= stage1_slot;
    stage2_total_len <= stage1_total_len;
    ip_sum2   <= 20'(ip_fixed) + 20'(address_sum) + 20'(stage1_total_len);
    tcp_sum2a <= 20'(address_sum) + 20'(tcp_fixed) + 20'(tcp_options);
    tcp_sum2b <= 20'(tcp_tail) + 20'(tcp_patched) + 20'(stage1_tcp_len) + 20'd6;
  end

  logic        stage3_valid;
  logic        stage3_slot;
  logic [16:0] ip_sum3;
  logic [20:0] tcp_sum3;
  logic [15:0] stage3_total_len;

  always_ff @(posedge clk) begin
    stage3_slot      <= stage2_slot;
    stage3_total_len <= stage2_total_len;
    ip_sum3  <= 17'(ip_sum2[15:0]) + 17'(ip_sum2[19:16]);
    tcp_sum3 <= 21'(tcp_sum2a) + 21'(tcp_sum2b);
  end

  logic        stage4_valid;
  logic        stage4_slot;
  logic [15:0] ip_sum4;
  logic [16:0] tcp_sum4;
  logic [15:0] stage4_total_len;

  always_ff @(posedge clk) begin
    stage4_slot      <= stage3_slot;
    stage4_total_len <= stage3_total_len;
    ip_sum4  <= ip_sum3[15:0] + {15'd0, ip_sum3[16]};
    tcp_sum4 <= 17'(tcp_sum3[15:0]) + 17'(tcp_sum3[20:16]);
  end

  always_ff @(posedge clk) begin
    result_slot         <= stage4_slot;
    result_total_len    <= stage4_total_len;
    result_ip_checksum  <= ~ip_sum4;
    result_tcp_checksum <= ~(tcp_sum4[15:0] + {15'd0, tcp_sum4[16]});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage1_valid <= header_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      result_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(patch_push & patch_full))
      else $error("egress_checksum: patch queue overflow");
    assert (!(header_valid & (count == 2'd0)))
      else $error("egress_checksum: header chunk without a patch entry");
    assert (!(patch_pop & !patch_ready))
      else $error("egress_checksum: patch taken before its checksum");
  end

endmodule
