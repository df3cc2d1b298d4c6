// ---------------------------------------------------------------------------
// hp_tag_buffer.sv
// Four-entry tag write buffer with index compare
// ---------------------------------------------------------------------------

module hp_tag_buffer
  import hp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [7:0]  push_index,
  input  logic [31:0] push_tag,
  input  logic        push_next,
  output logic        room,

  input  logic        pop,
  output logic [7:0]  head_index,
  output logic [31:0] head_tag,
  output logic        empty,

  input  logic [7:0]  lookup_index,
  output logic        lookup_hit,
  output logic [31:0] lookup_tag
);

  localparam int SIZE = TAG_BUFFER_SIZE;

  logic [7:0]  entry_index [SIZE];
  logic [31:0] entry_tag   [SIZE];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [3:0]  taken_next;
  logic        room_one_q;
  logic        room_two_q;
  logic        full;
  logic [2:0]  write_slot;
  logic [SIZE-1:0] match;

  assign empty      = (count == 3'd0);
  assign full       = (count == 3'd4);
  assign head_index = entry_index[0];
  assign head_tag   = entry_tag[0];

  // Lookup, youngest entry first
  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      match[i] = (3'(i) < count) && (entry_index[i] == lookup_index);
    end
  end

  always_comb begin
    lookup_hit = |match;
    lookup_tag = entry_tag[0];
    for (int i = 1; i < SIZE; i++) begin
      if (match[i]) begin
        lookup_tag = entry_tag[i];
      end
    end
  end

  // Shift out at the head, append behind the last entry
  assign write_slot = count - {2'b00, pop};
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  // Room for one more tag
  // push_next announces the push of the next cycle. The tags held, pushed and
  // announced are counted a cycle ahead for either value of push_next, so
  // room is one multiplexer behind flops.
  assign taken_next = {1'b0, count_next} + {3'b000, push_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_one_q <= 1'b1;
      room_two_q <= 1'b1;
    end else begin
      room_one_q <= taken_next <= 4'(SIZE - 1);
      room_two_q <= taken_next <= 4'(SIZE - 2);
    end
  end

  assign room = push_next ? room_two_q : room_one_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIZE; i++) begin
      if (push && write_slot == 3'(i)) begin
        entry_index[i] <= push_index;
        entry_tag[i]   <= push_tag;
      end else if (pop && i < SIZE - 1) begin
        entry_index[i] <= entry_index[i + 1];
        entry_tag[i]   <= entry_tag[i + 1];
      end
    end
  end

  // No tag write is lost
  always_ff @(posedge clk) if (rst_n) begin
    assert (!(push && full && !pop)) else $error("tag write buffer overflow");
    assert (!(pop && empty)) else $error("tag write buffer popped while empty");
    assert (!(push && full)) else $error("tag push finds the write buffer full");
    assert (room == (32'(count) + 32'(push) + 32'(push_next) < SIZE))
      else $error("tag write buffer room flag differs from its count");
  end

endmodule
