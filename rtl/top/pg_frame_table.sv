// ---------------------------------------------------------------------------
// pg_frame_table.sv
// Frame records, links and record allocation
// ---------------------------------------------------------------------------

module pg_frame_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  write_port,
  input  logic [19:0] write_start_page,
  input  logic [19:0] write_start_pair,
  input  logic [47:0] write_end_m1,
  input  logic [27:0] write_pay_offset,
  output logic        alloc_ready,
  output logic [7:0]  alloc_record,

  input  logic        link_valid,
  input  logic [7:0]  link_prev,
  input  logic [7:0]  link_next,
  input  logic        queue_link_valid,
  input  logic [7:0]  queue_link_prev,
  input  logic [7:0]  queue_link_next,
  input  logic        queue_link_merged,
  input  logic        queue_join_valid,
  input  logic [7:0]  queue_join_prev,
  input  logic [7:0]  queue_join_next,

  input  logic [7:0]  read_record,
  output logic [4:0]  read_start_page,
  output logic [4:0]  read_start_pair,
  output logic [11:0] read_end_m1,
  output logic [6:0]  read_pay_offset,
  output logic [1:0]  read_port,
  output logic [7:0]  read_next,
  output logic        read_next_merged,

  input  logic        free_valid,
  input  logic [7:0]  free_record,

  output logic [8:0]  records_free
);

  // ===========================================================================
  // Record write
  // ===========================================================================

  // A record is written when the header pipeline takes its descriptor, which
  // happens for one port at most in any cycle.
  logic        write_valid;
  logic [4:0]  start_page;
  logic [4:0]  start_pair;
  logic [11:0] end_m1;
  logic [6:0]  pay_offset;
  logic [1:0]  port;

  always_comb begin
    write_valid = 1'b0;
    start_page  = '0;
    start_pair  = '0;
    end_m1      = '0;
    pay_offset  = '0;
    port        = '0;
    for (int p = 0; p < 4; p++) begin
      if (write_port[p]) begin
        write_valid = 1'b1;
        start_page  = start_page | write_start_page[5*p +: 5];
        start_pair  = start_pair | write_start_pair[5*p +: 5];
        end_m1      = end_m1 | write_end_m1[12*p +: 12];
        pay_offset  = pay_offset | write_pay_offset[7*p +: 7];
        port        = port | 2'(p);
      end
    end
  end

  // ===========================================================================
  // Allocation
  // ===========================================================================

  // The record offered is the lowest free one. When it is taken, the next
  // offer is the lowest free record above it, both found from the bitmap
  // ahead of the take, and a record freed in the same cycle is offered from
  // the cycle after.
  logic [255:0] bitmap;
  logic [255:0] offer_mask;
  logic [255:0] lowest_all;
  logic [255:0] lowest_other;
  logic [255:0] free_mask;
  logic [8:0]   free_count;

  function automatic logic [255:0] lowest_one(input logic [255:0] bits);
    lowest_one = bits & (~bits + 256'd1);
  endfunction

  function automatic logic [7:0] record_of(input logic [255:0] one_hot);
    record_of = '0;
    for (int i = 0; i < 256; i++) begin
      if (one_hot[i]) begin
        record_of = record_of | i[7:0];
      end
    end
  endfunction

  assign lowest_all   = lowest_one(bitmap);
  assign lowest_other = lowest_one(bitmap & ~offer_mask);
  assign free_mask    = free_valid ? (256'd1 << free_record) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap      <= '1;
      offer_mask  <= 256'd1;
      alloc_ready <= 1'b1;
      free_count  <= 9'd256;
    end else begin
      bitmap      <= (bitmap & ~(write_valid ? offer_mask : '0)) | free_mask;
      offer_mask  <= write_valid ? lowest_other : lowest_all;
      alloc_ready <= write_valid ? ((bitmap & ~offer_mask) != '0) : (bitmap != '0);
      free_count  <= free_count - {8'd0, write_valid} + {8'd0, free_valid};
    end
  end

  assign alloc_record = record_of(offer_mask);
  assign records_free = free_count;

  // ===========================================================================
  // Storage
  // ===========================================================================

  logic [4:0]   record_start_page [256];
  logic [4:0]   record_start_pair [256];
  logic [11:0]  record_end_m1     [256];
  logic [6:0]   record_pay_offset [256];
  logic [1:0]   record_port       [256];
  logic [7:0]   record_next       [256];
  logic [255:0] next_merged;

  // A link also keeps whether the record it points to heads a merged
  // datagram. The walker then holds that bit in a register when it reaches
  // the record, and no read decides its take in the same cycle.

  // The offer is one-hot, so it selects the record written without a decoder
  always_ff @(posedge clk) begin
    for (int r = 0; r < 256; r++) begin
      if (write_valid && offer_mask[r]) begin
        record_start_page[r] <= start_page;
        record_start_pair[r] <= start_pair;
        record_end_m1[r]     <= end_m1;
        record_pay_offset[r] <= pay_offset;
        record_port[r]       <= port;
      end
    end
    if (link_valid) begin
      record_next[link_prev] <= link_next;
      next_merged[link_prev] <= 1'b0;
    end
    if (queue_link_valid) begin
      record_next[queue_link_prev] <= queue_link_next;
      next_merged[queue_link_prev] <= queue_link_merged;
    end
    if (queue_join_valid) begin
      record_next[queue_join_prev] <= queue_join_next;
      next_merged[queue_join_prev] <= 1'b0;
    end
  end

  assign read_start_page  = record_start_page[read_record];
  assign read_start_pair  = record_start_pair[read_record];
  assign read_end_m1      = record_end_m1[read_record];
  assign read_pay_offset  = record_pay_offset[read_record];
  assign read_port        = record_port[read_record];
  assign read_next        = record_next[read_record];
  assign read_next_merged = next_merged[read_record];

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) if (rst_n) begin
    assert ((write_port & (write_port - 4'd1)) == 4'd0)
      else $error("pg_frame_table: two records written in one cycle");
    assert (!(write_valid & !alloc_ready))
      else $error("pg_frame_table: record written without a free record");
    assert (alloc_ready == (offer_mask != '0))
      else $error("pg_frame_table: offer valid differs from the offer");
    assert ((offer_mask & ~bitmap) == '0)
      else $error("pg_frame_table: offered record not free");
    assert (!(free_valid & bitmap[free_record]))
      else $error("pg_frame_table: record %0d freed twice", free_record);
    assert ($countones(bitmap) == 32'(free_count))
      else $error("pg_frame_table: free count differs from the bitmap");
    assert (!(link_valid & (queue_link_valid | queue_join_valid)))
      else $error("pg_frame_table: chain link and queue link in one cycle");
    assert (!(queue_link_valid & queue_join_valid & (queue_link_prev == queue_join_prev)))
      else $error("pg_frame_table: two links of one record in one cycle");
    assert (!(link_valid & bitmap[link_prev]) & !(queue_link_valid & bitmap[queue_link_prev]) &
            !(queue_join_valid & bitmap[queue_join_prev]))
      else $error("pg_frame_table: link of a free record");
  end

endmodule
