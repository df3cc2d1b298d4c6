// ---------------------------------------------------------------------------
// hp_pkg.sv
// Header pipeline records and constants
// ---------------------------------------------------------------------------

package hp_pkg;

  // -------------------------------------------------------------------------
  // Operation kinds
  // -------------------------------------------------------------------------
  localparam logic [1:0] KIND_FRAME    = 2'd0;
  localparam logic [1:0] KIND_PRESSURE = 2'd1;
  localparam logic [1:0] KIND_TIMEOUT  = 2'd2;

  // -------------------------------------------------------------------------
  // Flush causes
  // -------------------------------------------------------------------------
  localparam logic [2:0] CAUSE_SIZE     = 3'd1;
  localparam logic [2:0] CAUSE_GAP      = 3'd2;
  localparam logic [2:0] CAUSE_NONMERGE = 3'd3;
  localparam logic [2:0] CAUSE_PRESSURE = 3'd4;
  localparam logic [2:0] CAUSE_TIMEOUT  = 3'd5;

  // -------------------------------------------------------------------------
  // Limits
  // -------------------------------------------------------------------------
  localparam int LOW_RECORDS      = 160;
  localparam int INSTALL_RECORDS  = 164;
  localparam int LOW_PAGES        = 16;
  localparam int INSTALL_PAGES    = 18;
  localparam int TAG_BUFFER_SIZE  = 4;
  localparam int CHAIN_SLOTS      = 32;

  // -------------------------------------------------------------------------
  // Merge state, 128 bits per flow
  // -------------------------------------------------------------------------
  // The payload length is kept less one, so 16,384 bytes fits 14 bits. A
  // chain holds more than one frame when its head and tail differ.
  typedef struct packed {
    logic        spare;
    logic        psh;
    logic [15:0] window;
    logic [31:0] ack;
    logic [31:0] next_seq;
    logic [15:0] pay_sum;
    logic [13:0] pay_len_m1;
    logic [7:0]  tail;
    logic [7:0]  head;
  } merge_state_t;

  // Flow record carried from S3 on and forwarded
  typedef struct packed {
    logic         valid;
    logic [31:0]  tag;
    merge_state_t state;
  } flow_t;

  // -------------------------------------------------------------------------
  // Frame fields of a descriptor
  // -------------------------------------------------------------------------
  // For a pressure or timeout operation, record holds the head record of
  // the chain chosen, which S3 checks against the resident chain.
  typedef struct packed {
    logic [7:0]  record;
    logic        mergeable;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic        psh;
    logic [11:0] pay_len;
    logic [15:0] pay_sum;
  } frame_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        keyed;
    logic [7:0]  index;
    logic [31:0] tag;
    frame_t      frame;
  } op_t;

  // -------------------------------------------------------------------------
  // S3 outcome
  // -------------------------------------------------------------------------
  // restart: flush the chain, the frame starts a new one (gap or size)
  // retire:  flush the chain and clear the entry
  // own:     the frame leaves alone, after the chain when both are set
  typedef struct packed {
    logic       append;
    logic       install;
    logic       restart;
    logic       retire;
    logic       own;
    logic [2:0] cause;
  } action_t;

  typedef struct packed {
    logic [7:0]  head;
    logic [7:0]  tail;
    logic        merged;
    logic [14:0] pay_len;
    logic [15:0] pay_sum;
    logic [31:0] ack;
    logic [15:0] window;
    logic        psh;
  } flush_t;

endpackage
