// ---------------------------------------------------------------------------
// seg_input.sv
// Registered-ready input queue of s_axis
// ---------------------------------------------------------------------------

module seg_input (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,

  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [6:0]   head_length,
  output logic         head_last,
  output logic [1:0]   head_port,
  input  logic         head_pop
);

  // Bytes in the beat, counted from byte 0 since tkeep is contiguous
  logic [6:0] keep_length;

  always_comb begin
    keep_length = 7'd0;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (s_axis_tkeep[byte_index]) begin
        keep_length = 7'(byte_index + 1);
      end
    end
  end

  // ===========================================================================
  // Two entries with pointers
  // ===========================================================================

  // Entries are written in place and read through the read pointer, so the
  // pop decision only moves a pointer and never the 512-bit data.
  logic [1:0][511:0] entry_data;
  logic [1:0][6:0]   entry_length;
  logic [1:0]        entry_last;
  logic [1:0][1:0]   entry_port;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              push;

  assign push        = s_axis_tvalid & s_axis_tready;
  assign head_valid  = count != 2'd0;
  assign head_data   = entry_data[read_pointer];

  always_comb begin
    count_next = count;
    if (push & ~head_pop) begin
      count_next = count + 2'd1;
    end else if (~push & head_pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      count         <= count_next;
      s_axis_tready <= count_next != 2'd2;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (head_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // The head's control fields have registers of their own, because the
  // whole issue decision starts from them
  always_ff @(posedge core_clk) begin
    if (head_pop | ~head_valid) begin
      if (count == 2'd2) begin
        head_length <= entry_length[~read_pointer];
        head_last   <= entry_last[~read_pointer];
        head_port   <= entry_port[~read_pointer];
      end else begin
        head_length <= s_axis_tlast ? keep_length : 7'd64;
        head_last   <= s_axis_tlast;
        head_port   <= s_axis_tdest;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push & (write_pointer == 1'(entry))) begin
        entry_data[entry]   <= s_axis_tdata;
        entry_length[entry] <= s_axis_tlast ? keep_length : 7'd64;
        entry_last[entry]   <= s_axis_tlast;
        entry_port[entry]   <= s_axis_tdest;
      end
    end
  end

endmodule
