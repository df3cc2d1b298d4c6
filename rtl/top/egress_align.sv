// ---------------------------------------------------------------------------
// egress_align.sv
// Egress bank read, rotation and beat packing
// ---------------------------------------------------------------------------

module egress_align (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          issue_valid,
  input  logic [32:0]   issue_info,

  input  logic [2047:0] bank_rdata,

  output logic          header_valid,
  output logic [511:0]  header_data,

  output logic          push_first,
  output logic [528:0]  beat_first,
  output logic          push_second,
  output logic [528:0]  beat_second
);

  typedef struct packed {
    logic [2:0] bank;
    logic [5:0] rotate;
    logic [5:0] fill;
    logic [6:0] total;
    logic       datagram_first;
    logic       datagram_last;
    logic       header;
    logic       merged;
    logic [1:0] port;
    logic [4:0] frames;
  } chunk_t;

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   count;
    logic         first;
    logic         last;
    logic         merged;
    logic [1:0]   port;
    logic [4:0]   frames;
  } beat_t;

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  // Stage 1 holds the chunk while the banks sample their pin registers.
  logic   stage1_valid;
  chunk_t stage1;
  logic   stage2_valid;
  chunk_t stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= issue_info;
    stage2 <= stage1;
  end

  // ===========================================================================
  // Word select
  // ===========================================================================

  logic [2:0]   bank_next;
  logic [511:0] read_data;
  logic         read_valid;
  logic [5:0]   read_rotate;
  logic [5:0]   read_fill;
  logic [6:0]   read_total;
  logic         read_first;
  logic         read_last;
  logic         read_header;
  logic         read_merged;
  logic [1:0]   read_port;
  logic [4:0]   read_frames;

  assign bank_next = stage2.bank + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_rotate <= stage2.rotate;
    read_fill   <= stage2.fill;
    read_total  <= stage2.total;
    read_first  <= stage2.datagram_first;
    read_last   <= stage2.datagram_last;
    read_header <= stage2.header;
    read_merged <= stage2.merged;
    read_port   <= stage2.port;
    read_frames <= stage2.frames;
    if (stage2_valid) begin
      read_data <= {bank_rdata[256*bank_next +: 256], bank_rdata[256*stage2.bank +: 256]};
    end
  end

  assign header_valid = read_valid & read_header;
  assign header_data  = read_data;

  // ===========================================================================
  // Rotation
  // ===========================================================================

  // Byte j of the rotated chunk is chunk byte (j + rotate) mod 64, which puts
  // the chunk's first useful byte at the current fill position.
  logic [511:0] rotated;
  logic [511:0] shift_data [7];
  logic         rotate_valid;
  logic [6:0]   rotate_total;
  logic         rotate_first;
  logic         rotate_last;
  logic         rotate_merged;
  logic [1:0]   rotate_port;
  logic [4:0]   rotate_frames;
  logic [63:0]  keep_old;

  always_comb begin
    shift_data[0] = read_data;
    for (int s = 0; s < 6; s++) begin
      if (read_rotate[s]) begin
        shift_data[s+1] = (shift_data[s] >> (8 << s)) | (shift_data[s] << (512 - (8 << s)));
      end else begin
        shift_data[s+1] = shift_data[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotate_total  <= read_total;
    rotate_first  <= read_first;
    rotate_last   <= read_last;
    rotate_merged <= read_merged;
    rotate_port   <= read_port;
    rotate_frames <= read_frames;
    if (read_valid) begin
      rotated <= shift_data[6];
      for (int j = 0; j < 64; j++) begin
        keep_old[j] <= j < int'(read_fill);
      end
    end
  end

  // ===========================================================================
  // Beat packing
  // ===========================================================================

  logic [511:0] held;
  logic [511:0] packed_data;
  logic         first_pending;
  logic         first_now;
  logic         full;
  logic         over;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      packed_data[8*j +: 8] = keep_old[j] ? held[8*j +: 8] : rotated[8*j +: 8];
    end
  end

  assign full      = rotate_total[6];
  assign over      = full & (rotate_total[5:0] != 6'd0);
  assign first_now = rotate_first | first_pending;

  assign push_first  = rotate_valid & (full | rotate_last);
  assign push_second = rotate_valid & rotate_last & over;

  always_comb begin
    beat_t first_beat;
    beat_t second_beat;

    first_beat        = '0;
    first_beat.data   = packed_data;
    first_beat.count  = full ? 7'd64 : rotate_total;
    first_beat.first  = first_now;
    first_beat.last   = rotate_last & !over;
    first_beat.merged = rotate_merged;
    first_beat.port   = rotate_port;
    first_beat.frames = rotate_frames;

    second_beat        = '0;
    second_beat.data   = rotated;
    second_beat.count  = {1'b0, rotate_total[5:0]};
    second_beat.first  = 1'b0;
    second_beat.last   = 1'b1;
    second_beat.merged = rotate_merged;
    second_beat.port   = rotate_port;
    second_beat.frames = rotate_frames;

    beat_first  = first_beat;
    beat_second = second_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (rotate_valid) begin
      first_pending <= first_now & !push_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_valid) begin
      held <= full ? rotated : packed_data;
    end
  end

endmodule
