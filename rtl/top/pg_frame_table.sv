// ---------------------------------------------------------------------------
// pg_frame_table.sv
// Frame records indexed by first page
// ---------------------------------------------------------------------------

module pg_frame_table (
  input  logic        clk,

  input  logic [3:0]  write_port,
  input  logic [19:0] write_page,
  input  logic [47:0] write_end_m1,
  input  logic [27:0] write_pay_offset,
  input  logic [19:0] write_second_page,
  input  logic [3:0]  write_two_pages,

  input  logic        link_valid,
  input  logic [4:0]  link_prev,
  input  logic [4:0]  link_next,

  input  logic [4:0]  read_page,
  output logic [11:0] read_end_m1,
  output logic [6:0]  read_pay_offset,
  output logic [4:0]  read_second_page,
  output logic        read_two_pages,
  output logic [4:0]  read_next
);

  // ===========================================================================
  // Record write
  // ===========================================================================

  // A record is written when the header pipeline takes its descriptor, which
  // happens for one port at most in any cycle.
  logic        write_valid;
  logic [4:0]  page;
  logic [11:0] end_m1;
  logic [6:0]  pay_offset;
  logic [4:0]  second_page;
  logic        two_pages;

  always_comb begin
    write_valid = 1'b0;
    page        = '0;
    end_m1      = '0;
    pay_offset  = '0;
    second_page = '0;
    two_pages   = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (write_port[p]) begin
        write_valid = 1'b1;
        page        = page | write_page[5*p +: 5];
        end_m1      = end_m1 | write_end_m1[12*p +: 12];
        pay_offset  = pay_offset | write_pay_offset[7*p +: 7];
        second_page = second_page | write_second_page[5*p +: 5];
        two_pages   = two_pages | write_two_pages[p];
      end
    end
  end

  // ===========================================================================
  // Storage
  // ===========================================================================

  logic [11:0] record_end_m1      [32];
  logic [6:0]  record_pay_offset  [32];
  logic [4:0]  record_second_page [32];
  logic        record_two_pages   [32];
  logic [4:0]  record_next        [32];

  always_ff @(posedge clk) begin
    if (write_valid) begin
      record_end_m1[page]      <= end_m1;
      record_pay_offset[page]  <= pay_offset;
      record_second_page[page] <= second_page;
      record_two_pages[page]   <= two_pages;
    end
    if (link_valid) begin
      record_next[link_prev] <= link_next;
    end
  end

  assign read_end_m1      = record_end_m1[read_page];
  assign read_pay_offset  = record_pay_offset[read_page];
  assign read_second_page = record_second_page[read_page];
  assign read_two_pages   = record_two_pages[read_page];
  assign read_next        = record_next[read_page];

  always_ff @(posedge clk) begin
    assert ((write_port & (write_port - 4'd1)) == 4'd0)
      else $error("pg_frame_table: two records written in one cycle");
  end

endmodule
