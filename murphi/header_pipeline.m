-- ============================================================================
-- header_pipeline.m
-- Header pipeline S1 to S5, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------
const
  FLOWS                 : 2;
  INDEXES               : 1;
  TAGS                  : 2;
  SEQS                  : 2;
  CHAIN_LIMIT           : 2;
  TAG_BUFFER_DEPTH      : 4;
  SLOTS                 : 2;
  INSTALL_ROOM          : true;
  SLOT_ROOM             : true;
  NON_MERGEABLE         : true;
  FLUSH_SLOTS           : true;
  FULL_BUFFER_REACHABLE : false;
  FULL_TABLE_REACHABLE  : false;
  FLOWS_IN_ORDER        : false;
  WRITEBACK_FORWARD     : true;
  FREED_IN_FLIGHT_ALONE : true;
  FLUSH_MISSES          : false;
  FLUSH_MISS_FORWARDS   : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  flow_t   : 0..FLOWS-1;
  index_t  : 0..INDEXES-1;
  tag_t    : 0..TAGS-1;
  seq_t    : 0..SEQS-1;
  count_t  : 0..CHAIN_LIMIT;
  slot_t   : 0..TAG_BUFFER_DEPTH-1;
  fill_t   : 0..TAG_BUFFER_DEPTH;
  taken_t  : 0..TAG_BUFFER_DEPTH+2;
  chain_slot_t : 0..SLOTS-1;
  slots_t  : 0..SLOTS+2;

  slot_action_t : enum { KEEP, TAKE, APPEND, REKEY, RELEASE };

  merge_t : record
    seq   : seq_t;
    count : count_t;
  end;

  -- valid, tag and merge state as one entry
  entry_t : record
    valid : boolean;
    tag   : tag_t;
    merge : merge_t;
  end;

  op_t : record
    busy          : boolean;
    is_flush      : boolean;
    finds_chain   : boolean;
    index         : index_t;
    flow          : flow_t;
    seq           : seq_t;
    mergeable     : boolean;
    read_valid    : boolean;
    read_tag      : boolean;
    tag_data      : tag_t;
    merge_data    : merge_t;
    merge_unknown : boolean;
    from_previous : boolean;
    seen          : entry_t;
    result        : entry_t;
    writes        : boolean;
    installs      : boolean;
    refused       : boolean;
    slot_refused  : boolean;
    forwards      : boolean;
    slot_action   : slot_action_t;
    chain_records : count_t;
  end;

  -- resident chain table entry, keyed here by index
  chain_entry_t : record
    valid   : boolean;
    index   : index_t;
    records : count_t;
  end;

  tag_write_t : record
    index : index_t;
    tag   : tag_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  s1, s2, s3, s4, s5, writeback : op_t;

  valid_reg  : array [index_t] of boolean;
  tag_mem    : array [index_t] of tag_t;
  merge_mem  : array [index_t] of merge_t;

  tag_buffer : array [slot_t] of tag_write_t;
  tag_fill   : fill_t;

  chain_table : array [chain_slot_t] of chain_entry_t;

  -- sequential reference, updated in S3 order
  reference  : array [index_t] of entry_t;

  -- flows offered so far, with FLOWS_IN_ORDER
  flows_seen : 0..FLOWS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function IndexOf(f : flow_t) : index_t;
begin
  return f % INDEXES;
end;

function TagOf(f : flow_t) : tag_t;
begin
  return f / INDEXES;
end;

procedure ClearOp(var op : op_t);
begin
  undefine op;
  op.busy := false;
end;

procedure ClearEntry(var entry : entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function SameEntry(a : entry_t; b : entry_t; with_tag : boolean) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  if with_tag & a.tag != b.tag then
    return false;
  end;
  return a.merge.seq = b.merge.seq & a.merge.count = b.merge.count;
end;

-- Tags in the write buffer and on their way to it from S4 and S5
function TagsTaken() : taken_t;
var
  taken : taken_t;
begin
  taken := tag_fill;
  if s4.busy & s4.installs then
    taken := taken + 1;
  end;
  if s5.busy & s5.installs then
    taken := taken + 1;
  end;
  return taken;
end;

-- Slots held and taken by installs in S4 and S5
function SlotsTaken() : slots_t;
var
  taken : slots_t;
begin
  taken := 0;
  for slot : chain_slot_t do
    if chain_table[slot].valid then
      taken := taken + 1;
    end;
  end;
  if s4.busy & s4.installs then
    taken := taken + 1;
  end;
  if s5.busy & s5.installs then
    taken := taken + 1;
  end;
  return taken;
end;

function Quiescent() : boolean;
begin
  return !s1.busy & !s2.busy & !s3.busy & !s4.busy & !s5.busy & !writeback.busy
         & tag_fill = 0;
end;

-- ----------------------------------------------------------------------------
-- S3 decision
-- ----------------------------------------------------------------------------
-- Append, new flow, flush then new, own datagram or flush, from the state seen.
-- A flush names its chain by head record, and the chain may have left since it
-- was chosen. A flush that misses its chain changes nothing and, having read
-- no tag, is no forwarding source. A new flow is installed only while its tag
-- finds room in the write buffer with the installs in S4 and S5 counted, and
-- is otherwise sent as its own datagram.
procedure Decide(var op : op_t);
begin
  op.result       := op.seen;
  op.writes       := false;
  op.installs     := false;
  op.refused      := false;
  op.slot_refused := false;
  op.forwards     := true;
  op.slot_action  := KEEP;

  if op.is_flush then
    if op.seen.valid & op.finds_chain then
      ClearEntry(op.result);
      op.writes        := true;
      op.slot_action   := RELEASE;
      op.chain_records := op.seen.merge.count;
    else
      op.forwards := FLUSH_MISS_FORWARDS;
    end;
    return;
  end;

  if op.seen.valid & op.seen.tag = TagOf(op.flow) then
    -- resident flow
    op.chain_records := op.seen.merge.count;
    if !op.mergeable then
      ClearEntry(op.result);
      op.slot_action := RELEASE;
    elsif op.seq = op.seen.merge.seq & op.seen.merge.count < CHAIN_LIMIT then
      op.result.merge.seq   := (op.seq + 1) % SEQS;
      op.result.merge.count := op.seen.merge.count + 1;
      op.slot_action := APPEND;
      undefine op.chain_records;
    else
      op.result.merge.seq   := (op.seq + 1) % SEQS;
      op.result.merge.count := 1;
      op.slot_action := REKEY;
    end;
    op.writes := true;

  elsif op.seen.valid then
    -- conflicting newcomer leaves the resident in place
    return;

  elsif op.mergeable & !(FREED_IN_FLIGHT_ALONE & op.read_tag) then
    op.refused      := INSTALL_ROOM & TagsTaken() >= TAG_BUFFER_DEPTH;
    op.slot_refused := SLOT_ROOM & SlotsTaken() >= SLOTS;
    if op.refused | op.slot_refused then
      return;
    end;
    -- new flow into an invalid entry
    op.result.valid       := true;
    op.result.tag         := TagOf(op.flow);
    op.result.merge.seq   := (op.seq + 1) % SEQS;
    op.result.merge.count := 1;
    op.writes      := true;
    op.installs    := true;
    op.slot_action := TAKE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resident chain table
-- ----------------------------------------------------------------------------
-- S5 updates the table in decision order. A chain flushed by S5 reports the
-- records counted in its slot, which must be the chain that S3 saw.
procedure UpdateChainTable(op : op_t);
var
  found : boolean;
  held  : chain_slot_t;
begin
  found := false;
  for slot : chain_slot_t do
    if chain_table[slot].valid & chain_table[slot].index = op.index then
      assert !found "two slots for one chain";
      found := true;
      held  := slot;
    end;
  end;

  if op.slot_action = TAKE then
    assert !found "slot taken for a resident chain";
    found := false;
    for slot : chain_slot_t do
      if !found & !chain_table[slot].valid then
        found := true;
        held  := slot;
      end;
    end;
    assert found "slot table overflow";
    chain_table[held].valid   := true;
    chain_table[held].index   := op.index;
    chain_table[held].records := 1;
    return;
  end;

  assert found "resident chain without a slot";
  if op.slot_action = APPEND then
    chain_table[held].records := chain_table[held].records + 1;
    return;
  end;

  assert chain_table[held].records = op.chain_records "flush records differ from the chain";
  if op.slot_action = REKEY then
    chain_table[held].records := 1;
  else
    undefine chain_table[held];
    chain_table[held].valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------
procedure Cycle(incoming : op_t);
var
  reads_tag : boolean;
  next_s2   : op_t;
  next_s3   : op_t;
  next_s4   : op_t;
  found     : boolean;
begin
  reads_tag := false;

  -- S1 reads
  ClearOp(next_s2);
  if s1.busy then
    next_s2 := s1;
    next_s2.read_valid := valid_reg[s1.index];
    next_s2.read_tag   := !s1.is_flush & valid_reg[s1.index];
    reads_tag          := next_s2.read_tag;
    if next_s2.read_tag then
      next_s2.tag_data := tag_mem[s1.index];
    end;
    if s5.busy & s5.writes & s5.result.valid & s5.index = s1.index then
      next_s2.merge_unknown := true;
    else
      next_s2.merge_unknown := false;
      next_s2.merge_data    := merge_mem[s1.index];
    end;
  end;

  -- S3 decision and reference check, ahead of S2, which needs to know
  -- whether S3's operation forwards
  ClearOp(next_s4);
  if s3.busy then
    next_s4 := s3;
    if s3.from_previous then
      next_s4.seen := s4.result;
    end;
    assert SameEntry(next_s4.seen, reference[s3.index], !s3.is_flush) "S3 state differs from sequential state";
    Decide(next_s4);
    assert !(next_s4.read_tag & next_s4.installs) "second tag access by one descriptor";
    if !next_s4.is_flush | next_s4.writes then
      reference[s3.index] := next_s4.result;
    end;
    undefine next_s4.seen;
    undefine next_s4.flow;
    undefine next_s4.seq;
    undefine next_s4.mergeable;
    undefine next_s4.read_valid;
    undefine next_s4.read_tag;
    undefine next_s4.from_previous;
    undefine next_s4.finds_chain;
  end;

  -- S2 forwarding
  ClearOp(next_s3);
  if s2.busy then
    next_s3 := s2;
    next_s3.from_previous := false;
    if s3.busy & s3.index = s2.index then
      next_s3.from_previous := next_s4.forwards;
    end;
    if !next_s3.from_previous then
      if s4.busy & s4.forwards & s4.index = s2.index then
        next_s3.seen := s4.result;
      elsif s5.busy & s5.forwards & s5.index = s2.index then
        next_s3.seen := s5.result;
      elsif WRITEBACK_FORWARD & writeback.busy & writeback.forwards & writeback.index = s2.index then
        next_s3.seen := writeback.result;
      elsif !s2.read_valid then
        ClearEntry(next_s3.seen);
      else
        next_s3.seen.valid := true;
        undefine next_s3.seen.tag;
        found := false;
        for slot := TAG_BUFFER_DEPTH-1 to 0 by -1 do
          if s2.read_tag & !found & slot < tag_fill & tag_buffer[slot].index = s2.index then
            next_s3.seen.tag := tag_buffer[slot].tag;
            found := true;
          end;
        end;
        if s2.read_tag & !found then
          next_s3.seen.tag := s2.tag_data;
        end;
        assert !s2.merge_unknown "undefined merge-state read used";
        next_s3.seen.merge := s2.merge_data;
      end;
    end;
    undefine next_s3.tag_data;
    undefine next_s3.merge_data;
    undefine next_s3.merge_unknown;
  end;

  -- S5 writes
  if s5.busy & s5.writes then
    valid_reg[s5.index] := s5.result.valid;
    if s5.result.valid then
      merge_mem[s5.index] := s5.result.merge;
    end;
  end;

  if s5.busy & s5.writes & s5.slot_action != KEEP then
    UpdateChainTable(s5);
  end;

  -- S5's tag must find a free entry before the drain of the same cycle
  if s5.busy & s5.installs then
    assert tag_fill < TAG_BUFFER_DEPTH "tag write buffer overflow";
  end;

  -- tag buffer drain in a cycle without a tag read
  if !reads_tag & tag_fill > 0 then
    tag_mem[tag_buffer[0].index] := tag_buffer[0].tag;
    for slot := 0 to TAG_BUFFER_DEPTH-2 do
      tag_buffer[slot] := tag_buffer[slot+1];
    end;
    tag_fill := tag_fill - 1;
    undefine tag_buffer[tag_fill];
  end;

  -- tag buffer push from S5
  if s5.busy & s5.installs then
    tag_buffer[tag_fill].index := s5.index;
    tag_buffer[tag_fill].tag   := s5.result.tag;
    tag_fill := tag_fill + 1;
  end;

  -- advance
  writeback := s5;
  if writeback.busy then
    undefine writeback.writes;
    undefine writeback.installs;
    undefine writeback.slot_action;
    undefine writeback.chain_records;
  end;
  s5 := s4;
  if s5.busy then
    undefine s5.refused;
    undefine s5.slot_refused;
  end;
  s4 := next_s4;
  s3 := next_s3;
  s2 := next_s2;
  s1 := incoming;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
-- The tag table powers up with any contents, so every pattern is a start state.
ruleset first_tag : tag_t; second_tag : tag_t do
startstate "reset"
  ClearOp(s1);
  ClearOp(s2);
  ClearOp(s3);
  ClearOp(s4);
  ClearOp(s5);
  ClearOp(writeback);
  undefine tag_buffer;
  tag_fill   := 0;
  flows_seen := 0;
  for slot : chain_slot_t do
    undefine chain_table[slot];
    chain_table[slot].valid := false;
  end;
  for i : index_t do
    valid_reg[i] := false;
    if i = 0 then
      tag_mem[i] := first_tag;
    else
      tag_mem[i] := second_tag;
    end;
    undefine merge_mem[i];
    ClearEntry(reference[i]);
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------
rule "idle cycle"
  true
==>
var
  none : op_t;
begin
  ClearOp(none);
  Cycle(none);
end;

-- With one flow to each index and one tag, flows differ only by name. Each
-- flow is then first offered after every lower-numbered one (FLOWS_IN_ORDER),
-- which leaves out traces that are renamings of others.
ruleset f : flow_t; q : seq_t; m : boolean do
rule "descriptor"
  (m | NON_MERGEABLE) & (!FLOWS_IN_ORDER | f <= flows_seen)
==>
var
  op : op_t;
begin
  if FLOWS_IN_ORDER & f = flows_seen then
    flows_seen := flows_seen + 1;
  end;
  ClearOp(op);
  op.busy      := true;
  op.is_flush  := false;
  op.index     := IndexOf(f);
  op.flow      := f;
  op.seq       := q;
  op.mergeable := m;
  Cycle(op);
end;
end;

-- Pressure and timeout flushes take idle slots as operations on an index.
ruleset i : index_t; finds : boolean do
rule "flush slot"
  FLUSH_SLOTS & (finds | FLUSH_MISSES)
==>
var
  op : op_t;
begin
  ClearOp(op);
  op.busy        := true;
  op.is_flush    := true;
  op.finds_chain := finds;
  op.index       := i;
  Cycle(op);
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "memories match the sequential state when drained"
  Quiescent() ->
    forall i : index_t do
      valid_reg[i] = reference[i].valid
      & (reference[i].valid ->
           (tag_mem[i] = reference[i].tag
            & merge_mem[i].seq = reference[i].merge.seq
            & merge_mem[i].count = reference[i].merge.count))
    end;

invariant "tags held and on their way fit the buffer"
  !INSTALL_ROOM | TagsTaken() <= TAG_BUFFER_DEPTH;

invariant "slots held and on their way fit the table"
  !SLOT_ROOM | SlotsTaken() <= SLOTS;

function HasSlot(i : index_t) : boolean;
begin
  return exists slot : chain_slot_t do
           chain_table[slot].valid & chain_table[slot].index = i
           & chain_table[slot].records = reference[i].merge.count end;
end;

invariant "chain table matches the sequential state when drained"
  Quiescent() ->
    forall i : index_t do reference[i].valid = HasSlot(i) end;

liveness "tag buffer not full"
  tag_fill < TAG_BUFFER_DEPTH;

cover "pipeline and tag buffer drained"
  Quiescent() & valid_reg[0];

-- Fewer than four indexes never fill the tag buffer. The buffer configuration
-- must fill it and refuse an install for want of room.
invariant "tag buffer full only with four indexes"
  FULL_BUFFER_REACHABLE | tag_fill < TAG_BUFFER_DEPTH;

cover "tag buffer full while S1 reads the tag table"
  !FULL_BUFFER_REACHABLE | (tag_fill = TAG_BUFFER_DEPTH & s1.busy & !s1.is_flush & valid_reg[s1.index]);

cover "install refused for want of tag buffer room"
  !FULL_BUFFER_REACHABLE | (s4.busy & s4.refused);

cover "install refused for want of a slot"
  !FULL_TABLE_REACHABLE | (s4.busy & s4.slot_refused);

cover "write-back register forwards after an undefined read"
  s2.busy & s2.merge_unknown & writeback.busy & writeback.index = s2.index;

cover "S3 result taken by the next descriptor"
  s3.busy & s3.from_previous & s4.busy & s4.result.valid;

cover "tag taken from the write buffer"
  s2.busy & s2.read_tag & tag_fill > 0 & tag_buffer[0].index = s2.index;
