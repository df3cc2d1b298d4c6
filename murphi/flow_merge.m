-- ============================================================================
-- flow_merge.m
-- Flow merge, frame records and shared page messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------
-- Pages of two pairs and frames of one or four pairs keep the shapes of 2 KB
-- pages and 4 KB frames: a frame starts inside a page, crosses once or twice,
-- and touches one to three pages. Records, slots, the patch queue and the
-- limits are scaled down from 256 records, 32 slots, 16 entries and the
-- thresholds of 160 and 164 records and 16 and 18 pages.
const
  PORTS            : 2;
  FLOWS            : 2;
  FRAMES_PER_FLOW  : 2;
  PAGES            : 5;
  PAGE_PAIRS       : 2;
  LONG_PAIRS       : 4;
  RECORDS          : 4;
  SLOTS            : 2;
  PATCH_ENTRIES    : 1;
  LOW_RECORDS      : 1;
  INSTALL_RECORDS  : 1;
  LOW_PAGES        : 1;
  INSTALL_PAGES    : 1;
  CHAIN_LIMIT      : 5;
  RECORD_RESERVE   : true;
  PAGE_RESERVE     : true;
  QUEUE_EMPTY_TEST : true;
  PATCH_ROOM       : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  port_t     : scalarset(PORTS);
  flow_t     : scalarset(FLOWS);
  page_t     : 0..PAGES-1;
  record_t   : 0..RECORDS-1;
  pages_t    : 0..PAGES;
  records_t  : 0..RECORDS;
  hold_t     : 0..PAGE_PAIRS+1;
  pair_t     : 0..PAGE_PAIRS;
  length_t   : 1..LONG_PAIRS;
  touch_t    : 0..2;
  touched_t  : 0..3;
  seq_t      : 0..FRAMES_PER_FLOW*(LONG_PAIRS+1);
  sent_t     : 0..FRAMES_PER_FLOW;
  payload_t  : 0..CHAIN_LIMIT;
  patch_t    : 0..PATCH_ENTRIES-1;
  patch_fill_t : 0..PATCH_ENTRIES;

  holder_t : enum { FREE, CHAIN, QUEUED };

  frame_t : record
    flow       : flow_t;
    seq        : seq_t;
    length     : length_t;
    mergeable  : boolean;
    order      : sent_t;
    start_pair : pair_t;
    touched    : touched_t;
    pages      : array [touch_t] of page_t;
  end;

  writer_t : record
    busy    : boolean;
    taken   : touched_t;
    frame   : frame_t;
  end;

  current_t : record
    valid   : boolean;
    page    : page_t;
    pointer : pair_t;
  end;

  descriptor_t : record
    valid : boolean;
    frame : frame_t;
  end;

  frame_record_t : record
    holder      : holder_t;
    frame       : frame_t;
    next        : record_t;
    merged_head : boolean;
    unmerged    : boolean;
  end;

  chain_t : record
    resident : boolean;
    head     : record_t;
    tail     : record_t;
    frames   : sent_t;
    payload  : payload_t;
    next_seq : seq_t;
  end;

  patch_entry_t : record
    tail    : record_t;
    flow    : flow_t;
    payload : payload_t;
  end;

  walker_t : record
    merged   : boolean;
    frames   : sent_t;
    payload  : payload_t;
    next_seq : seq_t;
  end;

  source_t : record
    next_seq  : seq_t;
    sent      : sent_t;
    dropped   : sent_t;
    decided   : sent_t;
    delivered : sent_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  hold         : array [page_t] of hold_t;
  link         : array [page_t] of page_t;
  pages_free   : pages_t;
  current      : array [port_t] of current_t;
  writer       : array [port_t] of writer_t;
  descriptor   : array [port_t] of descriptor_t;
  frames       : array [record_t] of frame_record_t;
  records_free : records_t;
  chain        : array [flow_t] of chain_t;
  queue_busy   : boolean;
  queue_head   : record_t;
  queue_tail   : record_t;
  queue_named  : boolean;
  patch        : array [patch_t] of patch_entry_t;
  patch_fill   : patch_fill_t;
  walker       : walker_t;
  source       : array [flow_t] of source_t;

-- ----------------------------------------------------------------------------
-- Pages
-- ----------------------------------------------------------------------------
function PagesTouched(start_pair : pair_t; length : length_t) : touched_t;
begin
  return (start_pair + length - 1) / PAGE_PAIRS + 1;
end;

-- A new page starts with two holds, the port's own and the frame's.
function TakePage() : page_t;
begin
  for page : page_t do
    if hold[page] = 0 then
      hold[page] := 2;
      pages_free := pages_free - 1;
      return page;
    end;
  end;
  error "no free page";
end;

procedure AddHold(page : page_t);
begin
  assert hold[page] > 0 "hold added to a free page";
  hold[page] := hold[page] + 1;
end;

procedure DropHold(page : page_t);
begin
  assert hold[page] > 0 "hold dropped from a free page";
  hold[page] := hold[page] - 1;
  if hold[page] = 0 then
    undefine link[page];
    pages_free := pages_free + 1;
  end;
end;

procedure DropFrame(frame : frame_t);
begin
  for t : touch_t do
    if t < frame.touched then
      DropHold(frame.pages[t]);
    end;
  end;
end;

-- Pages that the ports may still take: two for a port between frames and
-- two less those already taken for a port inside a frame.
function PagesNeeded() : 0..2*PORTS;
var
  need : 0..2*PORTS;
begin
  need := 0;
  for p : port_t do
    if writer[p].busy then
      need := need + 2 - writer[p].taken;
    else
      need := need + 2;
    end;
  end;
  return need;
end;

-- ----------------------------------------------------------------------------
-- Records
-- ----------------------------------------------------------------------------
-- Frames started and not yet taken by the header pipeline
function FramesStarted() : 0..2*PORTS;
var
  started : 0..2*PORTS;
begin
  started := 0;
  for p : port_t do
    if writer[p].busy then
      started := started + 1;
    end;
    if descriptor[p].valid then
      started := started + 1;
    end;
  end;
  return started;
end;

function RecordsReturning() : records_t;
var
  total : records_t;
begin
  total := 0;
  for r : record_t do
    if frames[r].holder = QUEUED then
      total := total + 1;
    end;
  end;
  return total;
end;

function TakeRecord(frame : frame_t) : record_t;
begin
  assert records_free > 0 "started frame finds no record";
  for r : record_t do
    if frames[r].holder = FREE then
      frames[r].holder      := CHAIN;
      frames[r].frame       := frame;
      undefine frames[r].frame.mergeable;
      frames[r].merged_head := false;
      frames[r].unmerged    := false;
      records_free := records_free - 1;
      return r;
    end;
  end;
  error "no free record";
end;

procedure FreeRecord(r : record_t);
begin
  undefine frames[r];
  frames[r].holder := FREE;
  records_free := records_free + 1;
end;

procedure WriteNext(r : record_t; next : record_t; expected : holder_t);
begin
  if expected = QUEUED then
    assert frames[r].holder = QUEUED "queue link written to a record not in the queue";
  else
    assert frames[r].holder = CHAIN "chain link written to a record not in a chain";
  end;
  assert isundefined(frames[r].next) "record link overwritten";
  frames[r].next := next;
end;

-- ----------------------------------------------------------------------------
-- Datagram queue
-- ----------------------------------------------------------------------------
-- A push links behind the last queued record, unless the walker has taken
-- every queued record, when the pushed head becomes the walker's next.
procedure Enqueue(head : record_t; tail : record_t);
begin
  if queue_busy | (!QUEUE_EMPTY_TEST & queue_named) then
    WriteNext(queue_tail, head, QUEUED);
  end;
  if !queue_busy then
    queue_head := head;
  end;
  queue_tail  := tail;
  queue_busy  := true;
  queue_named := true;
end;

procedure MarkQueued(head : record_t; count : sent_t);
var
  r : record_t;
begin
  r := head;
  for i : 1..FRAMES_PER_FLOW do
    if i <= count then
      assert frames[r].holder = CHAIN "queued record not in its chain";
      frames[r].holder := QUEUED;
      if i < count then
        r := frames[r].next;
      end;
    end;
  end;
end;

-- A merged chain takes a patch entry, or leaves unmerged when the patch
-- queue is full.
procedure PushChain(f : flow_t);
var
  merged : boolean;
begin
  if chain[f].frames = 0 then
    return;
  end;

  merged := chain[f].frames > 1 & (patch_fill < PATCH_ENTRIES | !PATCH_ROOM);
  if merged then
    assert patch_fill < PATCH_ENTRIES "patch queue overflow";
    patch[patch_fill].tail    := chain[f].tail;
    patch[patch_fill].flow    := f;
    patch[patch_fill].payload := chain[f].payload;
    patch_fill := patch_fill + 1;
    frames[chain[f].head].merged_head := true;
  elsif chain[f].frames > 1 then
    frames[chain[f].head].unmerged := true;
  end;

  MarkQueued(chain[f].head, chain[f].frames);
  Enqueue(chain[f].head, chain[f].tail);
  undefine chain[f].head;
  undefine chain[f].tail;
  chain[f].frames  := 0;
  chain[f].payload := 0;
end;

procedure PushAlone(r : record_t);
begin
  frames[r].holder := QUEUED;
  Enqueue(r, r);
end;

procedure StartChain(f : flow_t; r : record_t);
begin
  chain[f].head     := r;
  chain[f].tail     := r;
  chain[f].frames   := 1;
  chain[f].payload  := frames[r].frame.length;
  chain[f].next_seq := frames[r].frame.seq + frames[r].frame.length;
end;

procedure Retire(f : flow_t);
begin
  PushChain(f);
  undefine chain[f];
  chain[f].resident := false;
  chain[f].frames   := 0;
  chain[f].payload  := 0;
end;

function SlotsUsed() : 0..FLOWS;
var
  used : 0..FLOWS;
begin
  used := 0;
  for f : flow_t do
    if chain[f].resident then
      used := used + 1;
    end;
  end;
  return used;
end;

function MostRecords(f : flow_t) : boolean;
begin
  return forall g : flow_t do chain[g].frames <= chain[f].frames end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "reset"
  for page : page_t do
    hold[page] := 0;
    undefine link[page];
  end;
  pages_free := PAGES;
  for p : port_t do
    undefine current[p];
    current[p].valid := false;
    undefine writer[p];
    writer[p].busy := false;
    undefine descriptor[p];
    descriptor[p].valid := false;
  end;
  for r : record_t do
    undefine frames[r];
    frames[r].holder := FREE;
  end;
  records_free := RECORDS;
  for f : flow_t do
    undefine chain[f];
    chain[f].resident := false;
    chain[f].frames   := 0;
    chain[f].payload  := 0;
    source[f].next_seq  := 0;
    source[f].sent      := 0;
    source[f].dropped   := 0;
    source[f].decided   := 0;
    source[f].delivered := 0;
  end;
  queue_busy  := false;
  queue_named := false;
  undefine queue_head;
  undefine queue_tail;
  undefine patch;
  patch_fill := 0;
  undefine walker;
  walker.merged := false;
end;

-- ----------------------------------------------------------------------------
-- Receive write units
-- ----------------------------------------------------------------------------
procedure StartWrite(p : port_t; f : flow_t; seq : seq_t; length : length_t;
                     mergeable : boolean; new_page : boolean);
var
  page : page_t;
begin
  undefine writer[p];
  writer[p].busy            := true;
  writer[p].frame.flow      := f;
  writer[p].frame.seq       := seq;
  writer[p].frame.length    := length;
  writer[p].frame.mergeable := mergeable;
  writer[p].frame.touched   := 1;

  if new_page then
    page := TakePage();
    if current[p].valid then
      DropHold(current[p].page);
    end;
    current[p].valid   := true;
    current[p].page    := page;
    current[p].pointer := 0;
    writer[p].taken := 1;
  else
    AddHold(current[p].page);
    writer[p].taken := 0;
  end;
  writer[p].frame.start_pair := current[p].pointer;
  writer[p].frame.pages[0]   := current[p].page;
end;

-- A frame of flow f starts on port p, in order or, when mergeable, one pair
-- past a gap. It
-- starts in the port's current page when a pair is left there, and
-- otherwise on a new page. A frame refused by a reserve is a stated drop.
ruleset p : port_t; f : flow_t; gap : boolean; long : boolean; mergeable : boolean do
rule "frame start"
  !writer[p].busy & source[f].sent < FRAMES_PER_FLOW & (mergeable | !gap)
==>
var
  seq       : seq_t;
  length    : length_t;
  new_page  : boolean;
  allowed   : boolean;
begin
  seq := source[f].next_seq;
  if gap then
    seq := seq + 1;
  end;
  if long then
    length := LONG_PAIRS;
  else
    length := 1;
  end;
  source[f].sent     := source[f].sent + 1;
  source[f].next_seq := seq + length;

  new_page := !current[p].valid | current[p].pointer = PAGE_PAIRS;
  allowed  := !(new_page & pages_free = 0);
  if RECORD_RESERVE & records_free < FramesStarted() + PORTS then
    allowed := false;
  end;
  if PAGE_RESERVE & pages_free < PagesNeeded() then
    allowed := false;
  end;

  if !allowed then
    source[f].dropped := source[f].dropped + 1;
  else
    StartWrite(p, f, seq, length, mergeable, new_page);
  end;
end;
end;

-- The page reserve must cover every page that a started frame takes.
ruleset p : port_t do
rule "page crossing"
  writer[p].busy
  & writer[p].frame.touched < PagesTouched(writer[p].frame.start_pair, writer[p].frame.length)
==>
var
  page : page_t;
begin
  assert pages_free > 0 "started frame finds no page";
  page := TakePage();
  assert isundefined(link[current[p].page]) "page link overwritten";
  link[current[p].page] := page;
  DropHold(current[p].page);
  current[p].page    := page;
  current[p].pointer := 0;
  writer[p].frame.pages[writer[p].frame.touched] := page;
  writer[p].frame.touched := writer[p].frame.touched + 1;
  writer[p].taken := writer[p].taken + 1;
end;
end;

function LastPageDone(p : port_t) : boolean;
begin
  return writer[p].busy
         & writer[p].frame.touched = PagesTouched(writer[p].frame.start_pair, writer[p].frame.length);
end;

procedure EndWrite(p : port_t);
begin
  current[p].pointer := writer[p].frame.start_pair + writer[p].frame.length
                        - (writer[p].frame.touched - 1) * PAGE_PAIRS;
  undefine writer[p];
  writer[p].busy := false;
end;

ruleset p : port_t do
rule "frame end"
  LastPageDone(p) & !descriptor[p].valid
==>
begin
  descriptor[p].valid := true;
  descriptor[p].frame := writer[p].frame;
  undefine descriptor[p].frame.start_pair;
  EndWrite(p);
end;
end;

-- A discarded frame drops one hold from every page it touched. This covers
-- checksum errors and a frame that ends while its port's descriptor waits.
ruleset p : port_t do
rule "frame discarded"
  LastPageDone(p)
==>
var
  f : flow_t;
begin
  f := writer[p].frame.flow;
  DropFrame(writer[p].frame);
  source[f].dropped := source[f].dropped + 1;
  EndWrite(p);
end;
end;

-- ----------------------------------------------------------------------------
-- Header pipeline decision
-- ----------------------------------------------------------------------------
-- The descriptor takes a record, then the decision pushes at most a chain
-- and a frame alone.
ruleset p : port_t do
rule "decide"
  descriptor[p].valid
==>
var
  frame : frame_t;
  f     : flow_t;
  r     : record_t;
begin
  frame := descriptor[p].frame;
  f     := frame.flow;
  frame.order := source[f].decided;
  source[f].decided := source[f].decided + 1;
  undefine descriptor[p];
  descriptor[p].valid := false;
  r := TakeRecord(frame);

  if chain[f].resident then
    if !frame.mergeable then
      Retire(f);
      PushAlone(r);
    elsif chain[f].frames > 0
          & frame.seq = chain[f].next_seq
          & chain[f].payload + frame.length <= CHAIN_LIMIT then
      -- append
      WriteNext(chain[f].tail, r, CHAIN);
      chain[f].tail     := r;
      chain[f].frames   := chain[f].frames + 1;
      chain[f].payload  := chain[f].payload + frame.length;
      chain[f].next_seq := frame.seq + frame.length;
    else
      -- sequence gap or size limit, the slot is keyed to the new head
      PushChain(f);
      StartChain(f, r);
    end;
  elsif frame.mergeable
        & SlotsUsed() < SLOTS
        & records_free + RecordsReturning() > INSTALL_RECORDS
        & pages_free > INSTALL_PAGES then
    chain[f].resident := true;
    StartChain(f, r);
  else
    PushAlone(r);
  end;
end;
end;

-- Pressure takes the chain with most records.
ruleset f : flow_t do
rule "pressure flush"
  (records_free <= LOW_RECORDS | pages_free <= LOW_PAGES)
  & chain[f].resident & MostRecords(f)
==>
begin
  Retire(f);
end;
end;

ruleset f : flow_t do
rule "timeout flush"
  chain[f].resident
==>
begin
  Retire(f);
end;
end;

-- ----------------------------------------------------------------------------
-- Egress walker and reader
-- ----------------------------------------------------------------------------
-- The walker takes one record and frees it. The reader follows the page
-- links of its frame and drops one hold from every page it leaves.
rule "walker takes a record"
  queue_busy
==>
var
  r     : record_t;
  frame : frame_t;
  f     : flow_t;
begin
  r     := queue_head;
  frame := frames[r].frame;
  f     := frame.flow;

  -- datagram bounds
  if frames[r].merged_head then
    assert !walker.merged "merged head inside a merged datagram";
    assert patch_fill > 0 "merged head without a patch entry";
    assert patch[0].flow = f "patch entry of another flow";
    walker.merged   := true;
    walker.frames   := 0;
    walker.payload  := 0;
    walker.next_seq := frame.seq;
  end;
  if walker.merged then
    assert frame.flow = patch[0].flow "frame of another flow in a merged datagram";
    assert frame.seq = walker.next_seq "merged payload not contiguous";
    walker.frames   := walker.frames + 1;
    walker.payload  := walker.payload + frame.length;
    walker.next_seq := frame.seq + frame.length;
  end;

  -- order per flow
  assert frame.order = source[f].delivered "frame out of order, lost or repeated";
  source[f].delivered := source[f].delivered + 1;

  -- page links and holds
  for t : touch_t do
    if t + 1 < frame.touched then
      assert link[frame.pages[t]] = frame.pages[t+1] "page link of a queued frame changed";
    end;
  end;
  DropFrame(frame);

  -- merged datagram ends at the tail of the patch entry
  if walker.merged & r = patch[0].tail then
    assert walker.frames > 1 "merged datagram of one frame";
    assert walker.payload = patch[0].payload "merged payload differs from its patch entry";
    for i : patch_t do
      if i + 1 < PATCH_ENTRIES then
        patch[i] := patch[i+1];
      end;
    end;
    patch_fill := patch_fill - 1;
    undefine patch[patch_fill];
    undefine walker;
    walker.merged := false;
  end;

  -- next queued record
  if r = queue_tail then
    queue_busy := false;
    undefine queue_head;
    if QUEUE_EMPTY_TEST then
      undefine queue_tail;
      queue_named := false;
    end;
  else
    queue_head := frames[r].next;
  end;
  FreeRecord(r);
end;

-- ----------------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------------
function Quiescent() : boolean;
begin
  return !queue_busy
         & (forall p : port_t do !writer[p].busy & !descriptor[p].valid end)
         & (forall f : flow_t do
              !chain[f].resident & source[f].sent = FRAMES_PER_FLOW end);
end;

-- With the deadlock check set to stuck, only this state may end a trace.
rule "all traffic delivered"
  Quiescent()
==>
begin
  assert records_free = RECORDS "records lost at the end of traffic";
  assert patch_fill = 0 "patch entry left at the end of traffic";
  assert !walker.merged "merged datagram left open at the end of traffic";
  for page : page_t do
    assert hold[page] = (exists p : port_t do current[p].valid & current[p].page = page end ? 1 : 0)
           "page held at the end of traffic";
  end;
  for f : flow_t do
    assert source[f].delivered = source[f].decided "decided frame not delivered";
    assert source[f].decided + source[f].dropped = source[f].sent "frame neither sent nor dropped";
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
-- Every hold on a page is the port's own or that of a live frame touching it.
function Touches(frame : frame_t; touched : touched_t; page : page_t) : 0..1;
begin
  for t : touch_t do
    if t < touched & frame.pages[t] = page then
      return 1;
    end;
  end;
  return 0;
end;

function HoldsOf(page : page_t) : 0..PORTS*3+RECORDS;
var
  holds : 0..PORTS*3+RECORDS;
begin
  holds := 0;
  for p : port_t do
    if current[p].valid & current[p].page = page then
      holds := holds + 1;
    end;
    if writer[p].busy then
      holds := holds + Touches(writer[p].frame, writer[p].frame.touched, page);
    end;
    if descriptor[p].valid then
      holds := holds + Touches(descriptor[p].frame, descriptor[p].frame.touched, page);
    end;
  end;
  for r : record_t do
    if frames[r].holder != FREE then
      holds := holds + Touches(frames[r].frame, frames[r].frame.touched, page);
    end;
  end;
  return holds;
end;

invariant "page hold count equals its holders"
  forall page : page_t do hold[page] = HoldsOf(page) end;

function FreePageCount() : pages_t;
var
  count : pages_t;
begin
  count := 0;
  for page : page_t do
    if hold[page] = 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "free page count matches the hold counts"
  pages_free = FreePageCount();

-- Count the places that name each record: a chain, the queue or none.
function RecordPlaces(r : record_t) : 0..FLOWS+1;
var
  places : 0..FLOWS+1;
  at     : record_t;
  done   : boolean;
begin
  places := 0;
  for f : flow_t do
    if chain[f].resident & chain[f].frames > 0 then
      at := chain[f].head;
      for i : 1..FRAMES_PER_FLOW do
        if i <= chain[f].frames then
          if at = r then
            if frames[r].holder != CHAIN then
              return FLOWS+1;
            end;
            places := places + 1;
          end;
          if i < chain[f].frames then
            at := frames[at].next;
          end;
        end;
      end;
      if at != chain[f].tail then
        return FLOWS+1;
      end;
    end;
  end;
  if queue_busy then
    at   := queue_head;
    done := false;
    for i : 1..RECORDS do
      if !done then
        if at = r then
          if frames[r].holder != QUEUED then
            return FLOWS+1;
          end;
          places := places + 1;
        end;
        if at = queue_tail then
          done := true;
        else
          at := frames[at].next;
        end;
      end;
    end;
    if !done then
      return FLOWS+1;
    end;
  end;
  return places;
end;

invariant "every record has exactly one holder"
  forall r : record_t do
    RecordPlaces(r) = (frames[r].holder = FREE ? 0 : 1)
  end;

function FreeRecordCount() : records_t;
var
  count : records_t;
begin
  count := 0;
  for r : record_t do
    if frames[r].holder = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "free record count matches the records"
  records_free = FreeRecordCount();

invariant "frames started fit the free records"
  !RECORD_RESERVE | FramesStarted() <= records_free;

cover "frame starts inside a shared page"
  exists p : port_t do writer[p].busy & writer[p].taken = 0 end;

cover "frame takes two new pages"
  exists p : port_t do writer[p].busy & writer[p].taken = 2 end;

cover "frame touches three pages"
  exists p : port_t do writer[p].busy & writer[p].frame.touched = 3 end;

cover "pressure flush from records"
  records_free <= LOW_RECORDS & pages_free > LOW_PAGES
  & exists f : flow_t do chain[f].frames > 1 end;

cover "pressure flush from pages"
  pages_free <= LOW_PAGES & exists f : flow_t do chain[f].frames > 1 end;

cover "size limit reached"
  exists f : flow_t do chain[f].payload = CHAIN_LIMIT end;

-- With three records the reserve leaves at most two allocated, so two
-- resident chains and a second merged chain need four.
cover "chain pushed unmerged for want of a patch entry"
  RECORDS < 4 | exists r : record_t do frames[r].holder = QUEUED & frames[r].unmerged end;

cover "two resident chains"
  RECORDS < 4 | forall f : flow_t do chain[f].resident end;

-- A descriptor before its decision, with the record that it will take
function InstallCandidate(p : port_t) : boolean;
begin
  return descriptor[p].valid & descriptor[p].frame.mergeable
         & !chain[descriptor[p].frame.flow].resident & SlotsUsed() < SLOTS;
end;

cover "install refused for want of records"
  exists p : port_t do InstallCandidate(p) & pages_free > INSTALL_PAGES
    & records_free + RecordsReturning() <= INSTALL_RECORDS + 1 end;

cover "install refused for want of pages"
  exists p : port_t do InstallCandidate(p) & pages_free <= INSTALL_PAGES
    & records_free + RecordsReturning() > INSTALL_RECORDS + 1 end;

cover "push links behind a queued record"
  queue_busy & queue_head != queue_tail & !walker.merged;
