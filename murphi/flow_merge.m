-- ============================================================================
-- flow_merge.m
-- Flow merge, flush and page ownership messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------
-- Pool, reserve, pressure and install limits scaled down from 32, 8, 16 and
-- 18 pages. The reserve is that of ports between frames, two pages each.
-- Every queued datagram holds a page that egress has not freed, so a flush
-- queue of one entry per page never fills.
const
  PORTS               : 2;
  FLOWS               : 2;
  PAGES               : 6;
  RESERVE             : 2;
  PRESSURE_FREE       : 3;
  INSTALL_FREE        : 4;
  FRAMES_PER_FLOW     : 2;
  FRAME_PAGES         : 2;
  CHAIN_LIMIT         : 3;
  CHAIN_FRAMES        : 3;
  FLUSH_QUEUE         : PAGES;
  SEQ_TOP             : 6;
  START_ABOVE_RESERVE : true;
  PORT_RESERVE        : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  port_t      : scalarset(PORTS);
  flow_t      : scalarset(FLOWS);
  page_t      : scalarset(PAGES);
  free_t      : 0..PAGES;
  length_t    : 1..FRAME_PAGES;
  part_t      : 0..FRAME_PAGES-1;
  seq_t       : 0..SEQ_TOP;
  sent_t      : 0..FRAMES_PER_FLOW;
  frame_idx_t : 0..CHAIN_FRAMES-1;
  frames_t    : 0..CHAIN_FRAMES;
  payload_t   : 0..CHAIN_LIMIT;
  queue_idx_t : 0..FLUSH_QUEUE-1;
  queue_fill_t: 0..FLUSH_QUEUE;

  holder_t : enum { FREE, WRITER, QUEUED, CHAIN, EGRESS };

  owner_t : record
    holder : holder_t;
    port   : port_t;
    flow   : flow_t;
  end;

  frame_t : record
    flow      : flow_t;
    port      : port_t;
    seq       : seq_t;
    length    : length_t;
    mergeable : boolean;
    pages     : array [part_t] of page_t;
    order     : sent_t;
  end;

  writer_t : record
    busy  : boolean;
    taken : 0..FRAME_PAGES;
    frame : frame_t;
  end;

  descriptor_t : record
    valid : boolean;
    frame : frame_t;
  end;

  flow_state_t : record
    resident : boolean;
    next_seq : seq_t;
    payload  : payload_t;
    frames   : frames_t;
    chain    : array [frame_idx_t] of frame_t;
  end;

  datagram_t : record
    flow   : flow_t;
    frames : frames_t;
    chain  : array [frame_idx_t] of frame_t;
  end;

  source_t : record
    next_seq : seq_t;
    sent     : sent_t;
    dropped  : sent_t;
    decided  : sent_t;
    delivered: sent_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  owner       : array [page_t] of owner_t;
  free_pages  : free_t;
  writer      : array [port_t] of writer_t;
  descriptor  : array [port_t] of descriptor_t;
  flow_state  : array [flow_t] of flow_state_t;
  flush_queue : array [queue_idx_t] of datagram_t;
  queue_fill  : queue_fill_t;
  egress_frame: frames_t;
  egress_part : part_t;
  source      : array [flow_t] of source_t;

-- ----------------------------------------------------------------------------
-- Page ownership
-- ----------------------------------------------------------------------------
-- Every hand-over names the holder it expects, so a page in the wrong place is an error.
procedure Move(page : page_t; expected : holder_t; target : holder_t; port : port_t; flow : flow_t);
begin
  assert owner[page].holder = expected "page handed over by a unit that does not hold it";
  undefine owner[page];
  owner[page].holder := target;
  if target = WRITER | target = QUEUED then
    owner[page].port := port;
  end;
  if target = CHAIN then
    owner[page].flow := flow;
  end;
end;

procedure MoveFrame(frame : frame_t; expected : holder_t; target : holder_t);
begin
  for part : part_t do
    if part < frame.length then
      Move(frame.pages[part], expected, target, frame.port, frame.flow);
    end;
  end;
end;

function TakeFreePage() : page_t;
begin
  for page : page_t do
    if owner[page].holder = FREE then
      return page;
    end;
  end;
  error "no free page";
end;

-- Pages that the write units may still take: two for a port between frames
-- and the rest of its frame for a port in one.
function WriterNeed() : 0..PORTS*FRAME_PAGES;
var
  need : 0..PORTS*FRAME_PAGES;
begin
  need := 0;
  for p : port_t do
    if writer[p].busy then
      need := need + (FRAME_PAGES - writer[p].taken);
    else
      need := need + FRAME_PAGES;
    end;
  end;
  return need;
end;

-- Pages of flushed datagrams not yet read back
function ReturningPages() : free_t;
var
  total : free_t;
begin
  total := 0;
  for page : page_t do
    if owner[page].holder = EGRESS then
      total := total + 1;
    end;
  end;
  return total;
end;

function ChainPages(f : flow_t) : free_t;
var
  total : free_t;
begin
  total := 0;
  for i : frame_idx_t do
    if i < flow_state[f].frames then
      total := total + flow_state[f].chain[i].length;
    end;
  end;
  return total;
end;

function MostPages(f : flow_t) : boolean;
begin
  return forall g : flow_t do ChainPages(g) <= ChainPages(f) end;
end;

-- ----------------------------------------------------------------------------
-- Flush queue
-- ----------------------------------------------------------------------------
procedure PushDatagram(f : flow_t; frames : frames_t; chain : array [frame_idx_t] of frame_t);
begin
  assert queue_fill < FLUSH_QUEUE "flush queue overflow";
  undefine flush_queue[queue_fill];
  flush_queue[queue_fill].flow   := f;
  flush_queue[queue_fill].frames := frames;
  for i : frame_idx_t do
    if i < frames then
      flush_queue[queue_fill].chain[i] := chain[i];
      MoveFrame(chain[i], CHAIN, EGRESS);
    end;
  end;
  queue_fill := queue_fill + 1;
end;

procedure FlushChain(f : flow_t);
begin
  if flow_state[f].frames > 0 then
    PushDatagram(f, flow_state[f].frames, flow_state[f].chain);
  end;
  undefine flow_state[f].chain;
  flow_state[f].frames  := 0;
  flow_state[f].payload := 0;
end;

procedure StartChain(frame : frame_t);
var
  f : flow_t;
begin
  f := frame.flow;
  MoveFrame(frame, QUEUED, CHAIN);
  undefine flow_state[f].chain;
  flow_state[f].chain[0] := frame;
  flow_state[f].frames   := 1;
  flow_state[f].payload  := frame.length;
  flow_state[f].next_seq := (frame.seq + frame.length) % (SEQ_TOP + 1);
end;

procedure SendAlone(frame : frame_t);
var
  single : array [frame_idx_t] of frame_t;
begin
  MoveFrame(frame, QUEUED, CHAIN);
  undefine single;
  single[0] := frame;
  PushDatagram(frame.flow, 1, single);
end;

procedure Evict(f : flow_t);
begin
  FlushChain(f);
  undefine flow_state[f];
  flow_state[f].resident := false;
  flow_state[f].frames   := 0;
  flow_state[f].payload  := 0;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "reset"
  for page : page_t do
    undefine owner[page];
    owner[page].holder := FREE;
  end;
  free_pages := PAGES;
  for p : port_t do
    undefine writer[p];
    writer[p].busy := false;
    undefine descriptor[p];
    descriptor[p].valid := false;
  end;
  for f : flow_t do
    undefine flow_state[f];
    flow_state[f].resident := false;
    flow_state[f].frames   := 0;
    flow_state[f].payload  := 0;
    source[f].next_seq  := 0;
    source[f].sent      := 0;
    source[f].dropped   := 0;
    source[f].decided   := 0;
    source[f].delivered := 0;
  end;
  undefine flush_queue;
  queue_fill   := 0;
  egress_frame := 0;
  egress_part  := 0;
end;

-- ----------------------------------------------------------------------------
-- Receive write units
-- ----------------------------------------------------------------------------
-- A frame of flow f starts on port p, in order or one unit past a gap.
ruleset p : port_t; f : flow_t; gap : boolean; length : length_t; mergeable : boolean do
rule "frame start"
  !writer[p].busy & source[f].sent < FRAMES_PER_FLOW
==>
var
  seq  : seq_t;
  page : page_t;
begin
  seq := source[f].next_seq;
  if gap then
    seq := seq + 1;
  end;
  source[f].sent     := source[f].sent + 1;
  source[f].next_seq := seq + length;

  if (PORT_RESERVE & free_pages < WriterNeed())
     | (!PORT_RESERVE & START_ABOVE_RESERVE & free_pages <= RESERVE) | free_pages = 0 then
    source[f].dropped := source[f].dropped + 1;
  else
    page := TakeFreePage();
    free_pages := free_pages - 1;
    undefine writer[p];
    writer[p].busy  := true;
    writer[p].taken := 1;
    writer[p].frame.flow      := f;
    writer[p].frame.port      := p;
    writer[p].frame.seq       := seq;
    writer[p].frame.length    := length;
    writer[p].frame.mergeable := mergeable;
    writer[p].frame.pages[0]  := page;
    Move(page, FREE, WRITER, p, f);
  end;
end;
end;

-- The reserve must always cover the second page of a frame already started.
ruleset p : port_t do
rule "second page"
  writer[p].busy & writer[p].taken < writer[p].frame.length
==>
var
  page : page_t;
begin
  assert free_pages > 0 "started frame finds no second page";
  page := TakeFreePage();
  free_pages := free_pages - 1;
  writer[p].frame.pages[writer[p].taken] := page;
  writer[p].taken := writer[p].taken + 1;
  Move(page, FREE, WRITER, p, writer[p].frame.flow);
end;
end;

ruleset p : port_t do
rule "frame end"
  writer[p].busy & writer[p].taken = writer[p].frame.length & !descriptor[p].valid
==>
begin
  MoveFrame(writer[p].frame, WRITER, QUEUED);
  descriptor[p].valid := true;
  descriptor[p].frame := writer[p].frame;
  undefine writer[p];
  writer[p].busy := false;
end;
end;

-- Checksum failures free their pages in the write unit and never reach the pipeline.
ruleset p : port_t do
rule "frame end with error"
  writer[p].busy & writer[p].taken = writer[p].frame.length
==>
var
  f : flow_t;
begin
  f := writer[p].frame.flow;
  for part : part_t do
    if part < writer[p].frame.length then
      Move(writer[p].frame.pages[part], WRITER, FREE, p, f);
      free_pages := free_pages + 1;
    end;
  end;
  source[f].dropped := source[f].dropped + 1;
  undefine writer[p];
  writer[p].busy := false;
end;
end;

-- ----------------------------------------------------------------------------
-- Header pipeline decision
-- ----------------------------------------------------------------------------
-- A decision never waits for the flush queue.
ruleset p : port_t do
rule "decide"
  descriptor[p].valid
==>
var
  frame : frame_t;
  f     : flow_t;
begin
  frame := descriptor[p].frame;
  f     := frame.flow;
  frame.order := source[f].decided;
  source[f].decided := source[f].decided + 1;
  undefine descriptor[p];
  descriptor[p].valid := false;

  if flow_state[f].resident then
    if !frame.mergeable then
      -- flush, then the frame as its own datagram
      Evict(f);
      SendAlone(frame);
    elsif frame.seq = flow_state[f].next_seq
          & flow_state[f].payload + frame.length <= CHAIN_LIMIT
          & flow_state[f].frames < CHAIN_FRAMES then
      -- append
      MoveFrame(frame, QUEUED, CHAIN);
      flow_state[f].chain[flow_state[f].frames] := frame;
      flow_state[f].frames   := flow_state[f].frames + 1;
      flow_state[f].payload  := flow_state[f].payload + frame.length;
      flow_state[f].next_seq := (frame.seq + frame.length) % (SEQ_TOP + 1);
    else
      -- sequence gap or size limit
      FlushChain(f);
      StartChain(frame);
    end;
  elsif frame.mergeable & free_pages + ReturningPages() > INSTALL_FREE then
    flow_state[f].resident := true;
    StartChain(frame);
  else
    SendAlone(frame);
  end;
end;
end;

-- Page pressure takes the flow that holds most pages.
ruleset f : flow_t do
rule "page-pressure flush"
  free_pages <= PRESSURE_FREE & flow_state[f].frames > 0 & MostPages(f)
==>
begin
  Evict(f);
end;
end;

ruleset f : flow_t do
rule "timeout flush"
  flow_state[f].resident
==>
begin
  Evict(f);
end;
end;

-- ----------------------------------------------------------------------------
-- Egress reader
-- ----------------------------------------------------------------------------
-- Each page is freed once read. A datagram is checked when its last page is read.
rule "egress reads a page"
  queue_fill > 0
==>
var
  head  : datagram_t;
  frame : frame_t;
  f     : flow_t;
begin
  head  := flush_queue[0];
  f     := head.flow;
  frame := head.chain[egress_frame];

  Move(frame.pages[egress_part], EGRESS, FREE, frame.port, f);
  free_pages := free_pages + 1;

  if egress_part + 1 < frame.length then
    egress_part := egress_part + 1;
  else
    assert frame.flow = f "frame of another flow in a datagram";
    assert frame.order = source[f].delivered "frame out of order, lost or repeated";
    source[f].delivered := source[f].delivered + 1;
    if egress_frame > 0 then
      assert frame.seq = (head.chain[egress_frame-1].seq + head.chain[egress_frame-1].length)
                         % (SEQ_TOP + 1) "merged payload not contiguous";
    end;
    egress_part := 0;
    if egress_frame + 1 < head.frames then
      egress_frame := egress_frame + 1;
    else
      egress_frame := 0;
      for i : queue_idx_t do
        if i + 1 < FLUSH_QUEUE then
          flush_queue[i] := flush_queue[i+1];
        end;
      end;
      queue_fill := queue_fill - 1;
      undefine flush_queue[queue_fill];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------------
function Quiescent() : boolean;
begin
  return queue_fill = 0
         & (forall p : port_t do !writer[p].busy & !descriptor[p].valid end)
         & (forall f : flow_t do
              !flow_state[f].resident & flow_state[f].frames = 0
              & source[f].sent = FRAMES_PER_FLOW end);
end;

-- With the deadlock check set to stuck, only this state may end a trace.
rule "all traffic delivered"
  Quiescent()
==>
begin
  assert free_pages = PAGES "pages lost at the end of traffic";
  for f : flow_t do
    assert source[f].delivered = source[f].decided "decided frame not delivered";
    assert source[f].decided + source[f].dropped = source[f].sent "frame neither sent nor dropped";
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
-- Count the places that name each page and compare with its recorded holder.
function OwnedOnce(page : page_t) : boolean;
var
  places : 0..PAGES;
begin
  places := 0;

  for p : port_t do
    if writer[p].busy then
      for part : part_t do
        if part < writer[p].taken & writer[p].frame.pages[part] = page then
          if owner[page].holder != WRITER | owner[page].port != p then
            return false;
          end;
          places := places + 1;
        end;
      end;
    end;
    if descriptor[p].valid then
      for part : part_t do
        if part < descriptor[p].frame.length & descriptor[p].frame.pages[part] = page then
          if owner[page].holder != QUEUED | owner[page].port != p then
            return false;
          end;
          places := places + 1;
        end;
      end;
    end;
  end;

  for f : flow_t do
    for i : frame_idx_t do
      if i < flow_state[f].frames then
        for part : part_t do
          if part < flow_state[f].chain[i].length & flow_state[f].chain[i].pages[part] = page then
            if owner[page].holder != CHAIN | owner[page].flow != f then
              return false;
            end;
            places := places + 1;
          end;
        end;
      end;
    end;
  end;

  -- pages of the head datagram already read are free again
  for q : queue_idx_t do
    if q < queue_fill then
      for i : frame_idx_t do
        if i < flush_queue[q].frames then
          for part : part_t do
            if part < flush_queue[q].chain[i].length
               & flush_queue[q].chain[i].pages[part] = page
               & !(q = 0 & (i < egress_frame | (i = egress_frame & part < egress_part))) then
              if owner[page].holder != EGRESS then
                return false;
              end;
              places := places + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  if owner[page].holder = FREE then
    return places = 0;
  end;
  return places = 1;
end;

invariant "every page has exactly one owner"
  forall page : page_t do OwnedOnce(page) end;

function FreeListSize() : free_t;
var
  size : free_t;
begin
  size := 0;
  for page : page_t do
    if owner[page].holder = FREE then
      size := size + 1;
    end;
  end;
  return size;
end;

invariant "free count matches the free list"
  free_pages = FreeListSize();

cover "page-pressure flush of the flow holding most pages"
  free_pages <= RESERVE & exists f : flow_t do flow_state[f].frames > 1 end;

cover "size limit reached"
  exists f : flow_t do flow_state[f].payload = CHAIN_LIMIT end;

cover "every frame of a run queued at once"
  queue_fill = PORTS * FRAMES_PER_FLOW;
