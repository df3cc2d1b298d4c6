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
  // Patch entry
  // ===========================================================================

  // One merged datagram at a time. The walker pushes its fields with the
  // first frame, its header chunk is captured on the way into the chunk
  // queue, and the output takes the result with the datagram's first beat.
  logic        entry_valid;
  logic        entry_done;
  logic [6:0]  pay_offset;
  logic [14:0] pay_len;
  logic [15:0] pay_sum;
  logic        result_valid;

  always_ff @(posedge clk) begin
    if (patch_push) begin
      pay_offset       <= patch_pay_offset;
      pay_len          <= patch_pay_len;
      pay_sum          <= patch_pay_sum;
      patch_ack_out    <= patch_ack;
      patch_window_out <= patch_window;
      patch_psh_out    <= patch_psh;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_done  <= 1'b0;
    end else begin
      if (patch_push) begin
        entry_valid <= 1'b1;
      end else if (patch_pop) begin
        entry_valid <= 1'b0;
      end
      if (result_valid) begin
        entry_done <= 1'b1;
      end else if (patch_pop) begin
        entry_done <= 1'b0;
      end
    end
  end

  assign patch_full  = entry_valid;
  assign patch_ready = entry_valid & entry_done;

  // ===========================================================================
  // Header capture
  // ===========================================================================

  // The header chunk starts at stored byte 2, so stored byte s is at byte
  // s - 2. The IPv4 header starts at stored byte 6 and the TCP header at 26.
  // Fields that are patched or zeroed are not kept.
  function automatic logic [15:0] stored_word(input logic [511:0] data, input int stored_byte);
    return {data[8*(stored_byte-2) +: 8], data[8*(stored_byte-1) +: 8]};
  endfunction

  logic [15:0] ip_word     [8];
  logic [15:0] tcp_word    [4];
  logic [11:0] offset_flags;
  logic [2:0]  low_flags;
  logic [15:0] urgent;
  logic [15:0] option_word [6];
  logic        capture_valid;
  // Bit 3 is PSH, which comes from the last frame
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] header_offset_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign header_offset_word = stored_word(header_data, 38);

  always_ff @(posedge clk) begin
    if (header_valid) begin
      ip_word[0]  <= stored_word(header_data, 6);
      ip_word[1]  <= stored_word(header_data, 10);
      ip_word[2]  <= stored_word(header_data, 12);
      ip_word[3]  <= stored_word(header_data, 14);
      ip_word[4]  <= stored_word(header_data, 18);
      ip_word[5]  <= stored_word(header_data, 20);
      ip_word[6]  <= stored_word(header_data, 22);
      ip_word[7]  <= stored_word(header_data, 24);
      tcp_word[0] <= stored_word(header_data, 26);
      tcp_word[1] <= stored_word(header_data, 28);
      tcp_word[2] <= stored_word(header_data, 30);
      tcp_word[3] <= stored_word(header_data, 32);
      offset_flags <= header_offset_word[15:4];
      low_flags    <= header_offset_word[2:0];
      urgent      <= stored_word(header_data, 44);
      for (int k = 0; k < 6; k++) begin
        option_word[k] <= stored_word(header_data, 46 + 2 * k);
      end
    end
  end

  // ===========================================================================
  // Sum stages
  // ===========================================================================

  // Stage 1 adds the header words in groups of four, stage 2 joins them in
  // threes, stage 3 folds the IPv4 sum and adds the two TCP halves, and the
  // result stage folds the TCP sum. Each fold is an end-around-carry add.
  function automatic logic [15:0] fold(input logic [15:0] low, input logic [15:0] high);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain    = 17'(low) + 17'(high);
    plus_one = low + high + 16'd1;
    return plain[16] ? plus_one[15:0] : plain[15:0];
  endfunction

  logic [15:0] total_len;
  logic [15:0] tcp_len;
  logic [15:0] flags_word;
  logic [15:0] options [6];

  // The TCP length carries the protocol number 6 of the pseudo-header.
  assign total_len  = {9'd0, pay_offset} + {1'b0, pay_len} - 16'd6;
  assign tcp_len    = {9'd0, pay_offset} + {1'b0, pay_len} - 16'd20;
  assign flags_word = {offset_flags, patch_psh_out, low_flags};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      options[k] = (7'(46 + 2 * k) < pay_offset) ? option_word[k] : 16'd0;
    end
  end

  logic [17:0] ip_fixed;
  logic [17:0] address_sum;
  logic [17:0] tcp_fixed;
  logic [17:0] options_low;
  logic [17:0] options_high;
  logic [17:0] tcp_patched;
  logic [15:0] stage1_total_len;
  logic [15:0] stage1_tcp_len;

  always_ff @(posedge clk) begin
    stage1_total_len <= total_len;
    stage1_tcp_len   <= tcp_len;
    ip_fixed     <= 18'(ip_word[0]) + 18'(ip_word[1]) + 18'(ip_word[2]) + 18'(ip_word[3]);
    address_sum  <= 18'(ip_word[4]) + 18'(ip_word[5]) + 18'(ip_word[6]) + 18'(ip_word[7]);
    tcp_fixed    <= 18'(tcp_word[0]) + 18'(tcp_word[1]) + 18'(tcp_word[2]) + 18'(tcp_word[3]);
    options_low  <= 18'(urgent) + 18'(options[0]) + 18'(options[1]) + 18'(options[2]);
    options_high <= 18'(options[3]) + 18'(options[4]) + 18'(options[5]) + 18'(pay_sum);
    tcp_patched  <= 18'(patch_ack_out[31:16]) + 18'(patch_ack_out[15:0]) + 18'(flags_word) +
                    18'(patch_window_out);
  end

  logic [19:0] ip_sum2;
  logic [19:0] tcp_sum2a;
  logic [19:0] tcp_sum2b;
  logic [15:0] stage2_total_len;

  always_ff @(posedge clk) begin
    stage2_total_len <= stage1_total_len;
    ip_sum2   <= 20'(ip_fixed) + 20'(address_sum) + 20'(stage1_total_len);
    tcp_sum2a <= 20'(address_sum) + 20'(tcp_fixed) + 20'(options_low);
    tcp_sum2b <= 20'(options_high) + 20'(tcp_patched) + 20'(stage1_tcp_len);
  end

  logic [15:0] ip_sum3;
  logic [20:0] tcp_sum3;
  logic [15:0] stage3_total_len;

  always_ff @(posedge clk) begin
    stage3_total_len <= stage2_total_len;
    ip_sum3  <= fold(ip_sum2[15:0], {12'd0, ip_sum2[19:16]});
    tcp_sum3 <= 21'(tcp_sum2a) + 21'(tcp_sum2b);
  end

  // A second fold is never needed here. The first fold of a sum below 2^21
  // stays below 2^17, and its end-around carry cannot carry again.
  always_ff @(posedge clk) begin
    patch_total_len    <= stage3_total_len;
    patch_ip_checksum  <= ~ip_sum3;
    patch_tcp_checksum <= ~fold(tcp_sum3[15:0], {11'd0, tcp_sum3[20:16]});
  end

  // result_valid is high in the cycle whose edge loads the checksums.
  logic sum1_valid;
  logic sum2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      sum1_valid    <= 1'b0;
      sum2_valid    <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      capture_valid <= header_valid;
      sum1_valid    <= capture_valid;
      sum2_valid    <= sum1_valid;
      result_valid  <= sum2_valid;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(patch_push & entry_valid))
      else $error("egress_checksum: patch entry overwritten");
    assert (!(header_valid & !entry_valid))
      else $error("egress_checksum: header chunk without a patch entry");
    assert (!(patch_pop & !patch_ready))
      else $error("egress_checksum: patch taken before its checksum");
  end

endmodule
