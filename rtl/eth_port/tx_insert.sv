// ---------------------------------------------------------------------------
// tx_insert.sv
// Header insertion and lane column builder
// ---------------------------------------------------------------------------

module tx_insert (
  input  logic               core_clk,
  input  logic               rst_n,

  // Staging controller
  input  logic               frame_ready,
  input  logic               frame_slot,
  input  logic [11:0]        frame_length,
  output logic               frame_start,
  output logic               frame_done,
  input  logic [5:0][127:0]  header_data,
  input  logic [5:0][15:0]   header_keep,
  output logic               header_release,
  output logic               read_request,
  output logic [7:0]         read_address,
  input  logic [255:0]       sram_rdata,

  input  logic [47:0]        mac_da,
  input  logic [47:0]        mac_sa,

  // Lane FIFOs
  output logic               lane_write,
  output logic [3:0][35:0]   lane_data,
  input  logic               lane_full,

  output logic               stat_tx_frame
);

  localparam logic [11:0] MIN_FRAME = 12'd60;

  typedef enum logic [1:0] {
    INSERT_IDLE,
    INSERT_RUN,
    INSERT_GAP
  } insert_state_t;

  insert_state_t state;
  logic          slot;
  logic [11:0]   length;
  logic [6:0]    word_total;
  logic [6:0]    words_issued;

  // ===========================================================================
  // Frame start
  // ===========================================================================

  logic [11:0] start_padded;

  assign start_padded = (frame_length < MIN_FRAME) ? MIN_FRAME : frame_length;
  assign frame_start  = (state == INSERT_IDLE) & frame_ready;

  // ===========================================================================
  // Staging reads
  // ===========================================================================

  // Each column uses half a word, so three words cover the read latency at
  // one column per cycle.
  logic [1:0] word_count;
  logic       read_returning;
  logic [6:0] returning_word;
  logic       issue_read;
  logic [2:0] words_held;

  // The first word is read in the cycle the frame starts
  assign words_held = {1'b0, word_count} + {2'b0, read_request} + {2'b0, read_returning};
  assign issue_read = ((state == INSERT_RUN) & (words_issued != word_total) & (words_held < 3'd3)) | frame_start;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request   <= 1'b0;
      read_address   <= '0;
      read_returning <= 1'b0;
      returning_word <= '0;
      words_issued   <= '0;
    end else begin
      read_request   <= issue_read;
      read_returning <= read_request;
      returning_word <= read_address[6:0];
      if (frame_start) begin
        read_address <= {frame_slot, 7'd0};
        words_issued <= 7'd1;
      end else if (issue_read) begin
        read_address <= {slot, words_issued};
        words_issued <= words_issued + 7'd1;
      end
    end
  end

  // ===========================================================================
  // Merge of MAC, header and padding
  // ===========================================================================

  logic [255:0] merged;
  logic [31:0]  merged_header_keep;
  logic [255:0] merged_header_data;
  logic [6:0]   length_word;
  logic [4:0]   length_byte;

  assign length_word = length[11:5];
  assign length_byte = length[4:0];

  always_comb begin
    case (returning_word[1:0])
      2'd0:    merged_header_data = {header_data[1], header_data[0]};
      2'd1:    merged_header_data = {header_data[3], header_data[2]};
      default: merged_header_data = {header_data[5], header_data[4]};
    endcase
    case (returning_word[1:0])
      2'd0:    merged_header_keep = {header_keep[1], header_keep[0]};
      2'd1:    merged_header_keep = {header_keep[3], header_keep[2]};
      default: merged_header_keep = {header_keep[5], header_keep[4]};
    endcase
    if (returning_word > 7'd2) begin
      merged_header_keep = '0;
    end

    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      merged[8*byte_index +: 8] = sram_rdata[8*byte_index +: 8];
      if (merged_header_keep[byte_index]) begin
        merged[8*byte_index +: 8] = merged_header_data[8*byte_index +: 8];
      end
      if ((returning_word > length_word)
          | ((returning_word == length_word) & (5'(byte_index) >= length_byte))) begin
        merged[8*byte_index +: 8] = 8'h00;
      end
    end

    if (returning_word == 7'd0) begin
      for (int byte_index = 0; byte_index < 6; byte_index++) begin
        merged[8*byte_index +: 8]     = mac_da[47 - 8*byte_index -: 8];
        merged[8*byte_index + 48 +: 8] = mac_sa[47 - 8*byte_index -: 8];
      end
    end
  end

  // The header set is released once its last word has been merged
  logic [6:0] header_last_word;

  assign header_last_word = (word_total < 7'd3) ? word_total - 7'd1 : 7'd2;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_release <= 1'b0;
    end else begin
      header_release <= read_returning & (returning_word == header_last_word);
    end
  end

  // ===========================================================================
  // Word queue
  // ===========================================================================

  logic [2:0][255:0] word_queue;
  logic              word_pop;
  logic              word_flush;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (word_flush) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + {1'b0, read_returning} - {1'b0, word_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_pop) begin
      word_queue[0] <= word_queue[1];
      word_queue[1] <= word_queue[2];
    end
    if (read_returning) begin
      case (word_count - {1'b0, word_pop})
        2'd0:    word_queue[0] <= merged;
        2'd1:    word_queue[1] <= merged;
        default: word_queue[2] <= merged;
      endcase
    end
  end

  // ===========================================================================
  // Columns
  // ===========================================================================

  // Column c carries frame bytes 16c-8 to 16c+7, so odd columns lie inside
  // one word and even columns straddle two.
  logic        column_started;
  logic        column_odd;
  logic [6:0]  column_word;
  logic [12:0] remaining;
  logic        column_available;
  logic        column_last;
  logic [15:0][7:0] column_bytes;
  logic [15:0]      column_control;
  logic [127:0]     column_frame;

  assign column_last = remaining < 13'd16;

  always_comb begin
    if (!column_started) begin
      column_available = word_count >= 2'd1;
    end else if (column_odd) begin
      column_available = word_count >= 2'd1;
    end else begin
      column_available = (word_count >= 2'd2) | ((word_count >= 2'd1) & (column_word + 7'd1 >= word_total));
    end

    if (column_odd) begin
      column_frame = word_queue[0][191:64];
    end else begin
      column_frame = {word_queue[1][63:0], word_queue[0][255:192]};
    end

    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (13'(byte_index) < remaining) begin
        column_bytes[byte_index]   = column_frame[8*byte_index +: 8];
        column_control[byte_index] = 1'b0;
      end else if (13'(byte_index) == remaining) begin
        column_bytes[byte_index]   = 8'hFD;
        column_control[byte_index] = 1'b1;
      end else begin
        column_bytes[byte_index]   = 8'h07;
        column_control[byte_index] = 1'b1;
      end
    end

    if (state == INSERT_GAP) begin
      column_bytes   = {16{8'h07}};
      column_control = '1;
    end else if (!column_started) begin
      column_bytes   = {word_queue[0][63:0], 8'hD5, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hFB};
      column_control = 16'h0001;
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = {column_control[4*lane +: 4],
                         column_bytes[4*lane + 3], column_bytes[4*lane + 2],
                         column_bytes[4*lane + 1], column_bytes[4*lane]};
    end
  end

  assign lane_write = ~lane_full & ((state == INSERT_GAP) | ((state == INSERT_RUN) & column_available));
  assign word_pop   = lane_write & (state == INSERT_RUN) & column_started & ~column_odd & ~column_last;
  assign word_flush = lane_write & (state == INSERT_RUN) & column_started & column_last;
  assign frame_done = word_flush;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= INSERT_IDLE;
      slot           <= 1'b0;
      length         <= '0;
      word_total     <= '0;
      column_started <= 1'b0;
      column_odd     <= 1'b1;
      column_word    <= '0;
      remaining      <= '0;
      stat_tx_frame  <= 1'b0;
    end else begin
      stat_tx_frame <= frame_done;

      case (state)
        INSERT_IDLE: begin
          if (frame_start) begin
            state          <= INSERT_RUN;
            slot           <= frame_slot;
            length         <= frame_length;
            word_total     <= 7'((13'(start_padded) + 13'd31) >> 5);
            column_started <= 1'b0;
            column_odd     <= 1'b1;
            column_word    <= '0;
            remaining      <= 13'(start_padded) - 13'd8;
          end
        end

        INSERT_RUN: begin
          if (lane_write) begin
            column_started <= 1'b1;
            if (column_started) begin
              column_odd <= ~column_odd;
              remaining  <= remaining - 13'd16;
              if (!column_odd) begin
                column_word <= column_word + 7'd1;
              end
            end
            // A frame ending in the upper half of its column gets one idle
            // column, so at least nine bytes of gap precede the next start.
            if (column_started & column_last) begin
              if (remaining > 13'd7) begin
                state <= INSERT_GAP;
              end else begin
                state <= INSERT_IDLE;
              end
            end
          end
        end

        default: begin
          if (lane_write) begin
            state <= INSERT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_flush) begin
      assert (!read_request & !read_returning & (words_issued == word_total))
        else $error("tx_insert: frame ended with staging reads outstanding");
    end
  end

endmodule
