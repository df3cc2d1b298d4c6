// ---------------------------------------------------------------------------
// hp_hash.sv
// Flow key hash to table index and tag
// ---------------------------------------------------------------------------

module hp_hash (
  input  logic [31:0] saddr,
  input  logic [31:0] daddr,
  input  logic [15:0] sport,
  input  logic [15:0] dport,
  output logic [7:0]  index,
  output logic [31:0] tag
);

  logic [31:0] ports;
  logic [31:0] ports_swapped;
  logic [31:0] mix;

  assign ports         = {sport, dport};
  assign ports_swapped = {dport, sport};

  // Tag: three rotated words folded
  assign tag = saddr ^ {daddr[20:0], daddr[31:21]} ^ {ports[9:0], ports[31:10]};

  // Index: a second rotation folded to a byte
  assign mix = {saddr[24:0], saddr[31:25]} ^ {daddr[12:0], daddr[31:13]} ^ ports_swapped;

  // The extra saddr byte breaks the shared parity of index and tag, so the
  // two together carry 40 independent bits.
  assign index = mix[7:0] ^ mix[15:8] ^ mix[23:16] ^ mix[31:24] ^ {saddr[26:24], saddr[31:27]};

endmodule
