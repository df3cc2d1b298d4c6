.. ===========================================================================
.. model_checking.rst
.. Murphi models of flow merge and the header pipeline
.. ===========================================================================

==============
Model checking
==============

1 Models
========

The coalescing protocol is checked in two Murphi models with the rumur
model checker. ``murphi/flow_merge.m`` works at the level of messages between
the receive write units, the page pool, the frame records, the header
pipeline and the egress walker, and holds every page and every record by
number. ``murphi/header_pipeline.m`` is the header pipeline S1 to S5 cycle by
cycle, with its tag table, merge-state memory, valid registers, forwarding
paths, tag write buffer and resident chain table. Both are run by the
``model`` target of ``murphi/model.mk`` from the repository root, with build
output in ``build/murphi/``. Each check is generated, compiled with
``cc -O2 -mcx16`` and run with four threads and a limit of 300 s.

1.1 Flow merge model
--------------------

Two ports receive frames of two flows. A page holds two pairs, and a frame
is one pair or four pairs long, so a frame can share a page, cross once or
twice, and touch one to three pages, as a 4 KB frame does in 2 KB pages.
Each port writes into its own current page. A frame starts at the port's
write pointer, or on a new page when the current page is full, and takes a
new page at every crossing. A new page starts with two holds (the port's
and the frame's), a frame that starts inside the current page adds one, and
the port drops its hold on the page that it leaves. At its end a frame
either hands a descriptor to its port or is discarded, which drops one hold
from every page it touched. A discard stands for a checksum error and for a
frame that ends while its port's descriptor still waits.

The pipeline decides one descriptor at a time from any port. The descriptor
takes the lowest free record, then the frame is appended to its chain
(``next`` of the tail record), starts a new chain in a free slot, restarts
the chain (sequence gap or size limit, the flushed chain is queued and the
slot keeps the flow), flushes the chain and goes alone (non-mergeable), or
goes alone. Pressure flushes the resident chain with the most records, and a
timeout may flush any resident chain at any time. A flushed chain of more
than one record takes the patch entry and marks its head record merged, or
is queued unmerged when the patch queue is full. Every push links its head
behind the last queued record, unless the walker has already taken every
queued record. The walker takes one record per step, frees it, and drops the
holds of its frame, following the page links. A merged datagram runs from
its marked head to the tail named by the patch entry at the head of the
patch queue.

Every record is in exactly one place: free, in one flow's chain, or in the
datagram queue. Every hold on a page belongs to the port whose current page
it is or to one live frame that touched the page. Each link write names the
holder that it expects, so a link written to a record that has been taken,
or written twice, is an error.

1.2 Header pipeline model
-------------------------

The model advances the whole pipeline by one core cycle per rule. In each
cycle the arbiter presents nothing, a descriptor of any flow with either
sequence value and either mergeable value, or a flush slot (the pressure and
timeout flushes) on any index. The timing follows the memories.

* S1 samples the valid register of its index, reads the tag table only when
  that bit is set, and reads the merge state.
* A merge-state read in the cycle in which S5 writes the same index returns
  an undefined value, which is an error if it is ever used.
* S2 forwards the youngest result of S4, S5 or the write-back register of the
  same index. An older operation still in S3 marks the descriptor, which then
  takes that result in its own S3 cycle. Otherwise the tag comes from the
  youngest matching entry of the tag write buffer, or else from the tag read.
* S3 decides and computes the new entry. S5 writes the valid register and the
  merge state, puts a new flow's tag into the buffer and updates the
  resident chain table.
* The buffer writes one entry into the table in every cycle in which S1 does
  not read it. S3 installs a new flow only while the buffer's entries and the
  installs in S4 and S5 number fewer than four (``INSTALL_ROOM``), and only
  while the slots held and the installs in S4 and S5 number fewer than the
  slots (``SLOT_ROOM``). Otherwise the frame goes as its own datagram. S1
  never stalls.
* In S5 an install takes the lowest free slot with a count of one record, an
  append adds one, a restart sets the count to one, and a retire frees the
  slot. The records that a flush reports are the count in its slot.

A sequential reference of every entry is updated in S3 order. The entry that
each operation sees in S3 must equal the reference entry at that moment.

2 Sizes
=======

The sizes are the smallest at which requests collide on a page, a record, a
slot, the patch queue or an index. The flow merge model uses the constants
in the table below.

=====================  =====  ============================================
Constant               Value  Meaning
=====================  =====  ============================================
``PORTS``              2      ports with a write unit and a descriptor
``FLOWS``              2      flows, each sending ``FRAMES_PER_FLOW`` frames
``FRAMES_PER_FLOW``    2      frames per flow in one run
``PAGES``              5      pages in the pool
``PAGE_PAIRS``         2      pairs in a page
``LONG_PAIRS``         4      pairs in a long frame (a short one has one)
``RECORDS``            4      frame records
``SLOTS``              2      resident chain slots
``PATCH_ENTRIES``      1      patch queue entries
``LOW_RECORDS``        1      pressure at this or fewer free records
``INSTALL_RECORDS``    1      install only above this many free and
                              returning records
``LOW_PAGES``          1      pressure at this or fewer free pages
``INSTALL_PAGES``      1      install only above this many free pages
``CHAIN_LIMIT``        5      merge limit in pairs
=====================  =====  ============================================

The page reserve is needed only when the live frames can touch more pages
than the pool holds, and the record reserve bounds the live frames. Without
the page reserve and with four records, pools of five and six pages give a
counterexample, and a pool of seven did not finish within 300 s. With three
records, pools of six and seven pages gave none, because two live frames
touch at most six pages. Five pages is the smallest pool that still lets
every port start after both ports hold a current page. Records run out
within the four frames of a run only with three records, so the record
reserve is checked with ``RECORDS`` 3 in both forms.
With three records the reserve leaves at most two records allocated, so two
resident chains and a merged chain behind a pending patch entry are reached
only with four, and their covers apply only there.

The header pipeline model is checked in the configurations given in the
table below.

=============  =====  =======  ====  ========  =====  ===================================
Configuration  Flows  Indexes  Tag   Sequence  Slots  Operations offered
=============  =====  =======  ====  ========  =====  ===================================
shared         2      1        1 b   1 b       2      all; chain limit 2 frames
split          2      2        0 b   0 b       1      all; chain limit 2 frames
buffer         5      5        0 b   0 b       5      mergeable descriptors only; limit 1
=============  =====  =======  ====  ========  =====  ===================================

In the shared configuration both flows hold the same index, so every
conflict, eviction and stale tag can be reached, and the tag table starts
with every possible content. With one index at most two slots are taken
(the resident chain's slot and one install behind its retire), and a run
with the slot cover enabled in the shared configuration did not reach it,
so that cover applies to the split configuration only. The split
configuration has one slot for two indexes, so an install is refused
for want of a slot, and it checks that forwarding and the buffer compare
never mix indexes. The tag write buffer fills only when at least four
indexes are installed back to back, and an install is refused for want of
room only with a fifth, so the buffer configuration uses five flows on five
indexes with a slot each and drops the data that the other two cover. Its
flows differ only by name, so each flow is first offered after every
lower-numbered one (``FLOWS_IN_ORDER``). This leaves out only traces that
are renamings of others.

3 Properties
============

The flow merge model checks the properties in the table below.

===============================  ============================================
Property                         Check
===============================  ============================================
page holds                       every page's count equals the port holds
                                 and live frames that name it, and a page is
                                 free exactly when its count is zero
page links                       a link is written once per page tenure and
                                 still names the next page of every queued
                                 frame when the walker reads it
one holder per record            invariant over every record, chain and the
                                 queue, with the free count
record reserve                   frames started and not taken never exceed
                                 the free records, and a descriptor always
                                 finds a record
page reserve                     a started frame always finds its new pages
link writes                      a chain link goes to the chain's tail and a
                                 queue link to the last queued record, each
                                 written once
patch queue                      never overflows, and a merged datagram ends
                                 at its entry's tail with the entry's payload
order per flow                   frames leave in the order they were decided
no loss or duplication           same check, and at the end every frame is
                                 delivered or counted as a stated drop
merged payload                   sequence numbers contiguous in a datagram
no deadlock                      every trace ends with all traffic
                                 delivered, every record free and only the
                                 ports' current pages held
===============================  ============================================

Covers confirm that a frame starts inside a shared page, takes two new
pages and touches three pages, that pressure starts from records and from
pages, that the size limit is reached, that an install is refused for
records and for pages, and that a push links behind a queued record. With
four records they also confirm two resident chains and a chain queued
unmerged for want of a patch entry.

The header pipeline model checks the properties in the table below.

===============================  ============================================
Property                         Check
===============================  ============================================
state seen in S3                 equals the sequential reference
undefined merge-state read       never used
tag accesses                     at most one per descriptor
tag write buffer                 a tag leaving S5 finds a free entry at the
                                 start of its cycle; entries and installs in
                                 S4 and S5 never exceed four
slot table                       an install in S5 finds a free slot; slots
                                 held and installs in S4 and S5 never exceed
                                 the slots; one slot per chain
flush records                    the count in the slot equals the records of
                                 the chain that S3 saw
no tag write lost                tag table, valid registers, merge state and
                                 slot table equal the reference whenever
                                 drained
liveness                         from every state the buffer can again have
                                 a free entry
no deadlock                      some rule is enabled in every state
===============================  ============================================

Covers confirm that the hazards are reached: the write-back register used
after an undefined read (distance 4), the S3 result taken by the next
descriptor (distance 1), a tag taken from the buffer, in the buffer
configuration a full buffer while S1 reads the tag table and an install
refused for want of buffer room, and in the split configuration an install
refused for want of a slot. Same-flow descriptors at distances 1 to 5 and
five new flows in a row followed by resident hits are among the sequences
that the arbiter can present, so the review cases (B9 and R23) are inside
the checked state space. An unreached cover fails its check. In the shared
and split configurations an invariant states instead that the buffer never
fills.

Deadlock detection is set to ``stuck``. The flow merge model has one rule
that is enabled only when all traffic is delivered, so any other end state
is reported.

4 Results
=========

The results below come from one run of ``make model`` at commit ``984f631``
with four threads (one for ``header_pipeline_no_writeback``), which took
7 min 21 s. Each counterexample check copies a model with its constants
changed and must end in the named assertion.

===============================  =========  ===========  =====  ==============
Check                            States     Rules fired  Time   Result
===============================  =========  ===========  =====  ==============
flow_merge                       2,982,507  9,398,515    54 s   no error
flow_merge_three_records         1,291,207  3,917,056    19 s   no error
flow_merge_no_record_reserve     69,870     147,956      1 s    counterexample
flow_merge_no_page_reserve       651        769          0 s    counterexample
flow_merge_link_when_empty       9,546      16,624       0 s    counterexample
flow_merge_patch_no_room         2,107,186  6,152,822    33 s   counterexample
header_pipeline_shared           7,713,240  77,132,400   109 s  no error
header_pipeline_split            2,422,581  16,958,067   22 s   no error
header_pipeline_buffer           499,002    2,966,224    6 s    no error
header_pipeline_no_writeback     2,302,180  5,741,000    34 s   counterexample
header_pipeline_freed_installs   930,140    1,941,570    3 s    counterexample
header_pipeline_buffer_no_room   74,362     167,537      1 s    counterexample
header_pipeline_no_slot_room     126,238    208,859      0 s    counterexample
header_pipeline_flush_misses     1,000,370  7,002,590    9 s    no error
header_pipeline_miss_forwards    902,615    4,102,938    5 s    counterexample
===============================  =========  ===========  =====  ==============

The counterexample checks and their constants are given in the table
below.

===============================  ============================================
Check                            Constants and expected assertion
===============================  ============================================
flow_merge_no_record_reserve     ``RECORDS`` 3, ``RECORD_RESERVE`` false:
                                 "started frame finds no record"
flow_merge_no_page_reserve       ``PAGE_RESERVE`` false: "started frame
                                 finds no page"
flow_merge_link_when_empty       ``QUEUE_EMPTY_TEST`` false: "queue link
                                 written to a record not in the queue"
flow_merge_patch_no_room         ``PATCH_ROOM`` false: "patch queue overflow"
header_pipeline_no_slot_room     split, ``SLOT_ROOM`` false: "slot table
                                 overflow"
header_pipeline_buffer_no_room   buffer, ``INSTALL_ROOM`` false: "tag write
                                 buffer overflow"
header_pipeline_no_writeback     ``WRITEBACK_FORWARD`` false: "S3 state
                                 differs from sequential state"
header_pipeline_freed_installs   ``FREED_IN_FLIGHT_ALONE`` false: "second
                                 tag access by one descriptor"
header_pipeline_miss_forwards    ``SEQS`` 1, ``FLUSH_MISSES`` and
                                 ``FLUSH_MISS_FORWARDS`` true: "read of
                                 undefined value in a.tag"
===============================  ============================================

The two flush-miss checks run with one sequence value to stay within the
time limit. ``header_pipeline_miss_forwards`` lets a flush that finds
another chain at its index act as a forwarding source, as the RTL did
before the ``review_lanes`` run found a frame sent ahead of an older frame
of its flow.

The counterexample checks stop at the first error, so their state counts
depend on thread timing. Their traces below come from single-thread runs,
which give the shortest trace. With four threads,
``header_pipeline_no_writeback`` could also stop first at "undefined
merge-state read used", which the missing write-back register causes as
well (3 of 10 repeated runs before the R23 change and 2 of 10 after it), so
``make model`` runs that check on one thread. The five new counterexample
checks were each run once on one thread, on the models before the
assertion on page links was added, and ended in their named assertion.

5 Counterexamples
=================

Each counterexample found is listed below with the testbench case that it
should become.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check (constant)
     - Trace
     - Testbench case
   * - flow_merge_no_record_reserve (``RECORD_RESERVE`` false)
     - With three records, four short frames start on both ports before
       the walker takes any record. The fourth descriptor finds every
       record allocated.
     - Minimum frames on all four ports with ``m_axis`` held until the free
       records reach the reserve. Every started frame gets a record and
       every refused start is counted.
   * - flow_merge_no_page_reserve (``PAGE_RESERVE`` false)
     - Both ports start a long frame on a new page and cross. Port 1 ends
       its frame on a full page and starts another long frame on a new
       page, which takes the last page, and its crossing finds none.
     - 4 KB frames starting on all four ports with the free pages at the
       reserve, some of them on a full current page. Every started frame
       gets both new pages.
   * - flow_merge_link_when_empty (``QUEUE_EMPTY_TEST`` false)
     - A non-mergeable frame goes alone and a mergeable frame of the same
       flow installs. The walker takes the queued record, so the queue is
       empty, and a timeout flush then links its chain behind the freed
       record.
     - A datagram pushed in the cycle after, and in the same cycle as, the
       walker takes the last queued record, with ``m_axis`` always ready.
       Every datagram leaves once and in order.
   * - flow_merge_patch_no_room (``PATCH_ROOM`` false)
     - Flow 1 merges two frames and a timeout flush queues them with the
       patch entry. The walker takes the head only. Flow 0 merges two
       frames and record pressure flushes them while the entry is held.
     - More than 16 merged chains flushed while ``m_axis`` is held. The
       chains beyond the patch queue leave as frames of their own, in
       order, and none is lost.
   * - header_pipeline_no_slot_room (split, ``SLOT_ROOM`` false)
     - New flows 0 and 1 on indexes 0 and 1 in cycles 1 and 2, then idle
       cycles. Both see a free slot in S3, and the install of flow 1
       reaches S5 with the only slot held.
     - 33 or more new flows in a row on different indexes. The flows past
       the free slots go alone and no install is lost.
   * - header_pipeline_no_writeback (``WRITEBACK_FORWARD`` false)
     - New flow X enters S1 in cycle 1. A non-mergeable frame of X enters in
       cycle 5, reads the valid register while S5 writes it, and sees X not
       resident. The chain of X is lost.
     - Same-flow frames at distances 1 to 5 cycles, the first a new flow and
       the later one non-mergeable, checking that the first frame leaves
       before the second.
   * - header_pipeline_freed_installs (``FREED_IN_FLIGHT_ALONE`` false)
     - New flow X in cycle 1, a non-mergeable frame of X in cycle 5 and a
       mergeable frame of X in cycle 6. The last reads the tag, finds the
       entry freed in flight and writes a tag, a second tag access.
     - The same three frames. The last one leaves alone, and an assertion
       counts one tag access per descriptor.
   * - header_pipeline_buffer_no_room (``INSTALL_ROOM`` false)
     - New flows 0 to 4 in cycles 1 to 5, then frames of flow 0 in cycles
       6 to 8, which read the tag table, and two idle cycles. The tags of
       flows 0 to 3 enter the buffer with no drain between them, and the
       tag of flow 4 leaves S5 while four entries are held.
     - Five or more new flows in a row among resident hits that read the
       tag table (``newflows`` of the header pipeline unit testbench). No
       descriptor waits, and a new flow without room is sent alone.

With the committed constants no counterexample remains. The new cases
confirm rules that the store design already states.

6 Rules for the specification
=============================

The models could only be written once the rules below were fixed. The
specification states them as written here.

1. S1 samples the valid register of its index. A write of the valid register
   by S5 in the same cycle is not seen by S1, and forwarding covers it.
2. Every operation carries its resulting entry (valid, tag and merge state)
   from S3 onward, even one that writes nothing. Forwarding matches on the
   index alone and takes the youngest of S3, S4, S5 and the write-back
   register.
3. The write-back register holds the index and entry written by S5 for
   exactly one cycle.
4. Pressure and timeout flushes pass through S1 to S5 in idle slots as
   operations on an index. They never read or write the tag table. Such a
   flush names its chain by head record, and one that finds another chain
   changes nothing and is no forwarding source.
5. A descriptor that read the tag table in S1 never writes a tag. When its
   forwarded entry shows the index freed by an older operation in flight, it
   is sent as its own datagram and installs no flow.
6. The tag write buffer is a queue. It writes its oldest entry into the table
   in every cycle in which S1 does not read the table, and an entry is still
   compared in S2 during the cycle in which it is written.
7. S3 installs a new flow only while the tags held in the buffer and the
   installs in S4 and S5 number fewer than four, and while the slots held
   and the installs in S4 and S5 number fewer than 32. Otherwise the frame
   is sent as its own datagram. A slot freed by a retire still in S4 or S5
   is not counted as free. No stage ever stalls.
8. The resident chain table is updated in S5 in decision order. An install
   takes a free slot with one record, an append adds one, a restart keeps
   the slot and sets the count to one, and a retire frees it. The records
   that a flush reports come from its slot, plus one for a frame alone.
9. A frame is appended only when the chain's payload with its own stays
   within 16,384 bytes. Otherwise the chain is flushed and the frame starts a
   new one. A chain of exactly 16,384 bytes waits for its next frame, its
   timeout or pressure.
10. A non-mergeable frame of the resident flow, a timeout flush and a
    pressure flush free the slot and clear the valid bit. A sequence gap and
    the size limit keep the entry valid and start a new chain in the same
    slot.
11. A frame starts only while the free records cover every frame started
    and not yet taken, on every port, plus four. Every descriptor then finds
    a record when the header pipeline takes it.
12. A frame starts only while the free pages cover every page that the
    ports may still take: two for each port between frames, the starting
    ports included, and two less the pages already taken for a port inside a
    frame, and for a port that may take no more pages, the page in its
    prefetch register. Every crossing then finds a page.
13. A page's hold count is one for the port whose current page it is and one
    for every live frame that touched it. A discarded frame drops one from
    every page it touched once its last word is written, and the reader
    drops one as it leaves each page of a frame. A page returns to the pool
    when its count reaches zero.
14. A push links its head behind the last queued record only while the
    walker has not taken every queued record. Otherwise the head becomes the
    walker's next record. Chain links and queue links are each written once.
15. A flushed chain of more than one record takes a patch entry and marks
    its head merged only while the patch queue has room. Otherwise its
    frames are queued as datagrams of their own, in order.
16. Pressure flushes the chain with the most records while the free records
    or the free pages are at or below their limits (160 and 16). A new flow
    is installed only while the free and returning records exceed 164 and
    the free pages exceed 18.
17. For each flow, frames leave in the order in which the pipeline decided
    them.

7 What the models leave out
===========================

The flow merge model sends two frames per flow, which is enough to reach
the size limit, a gap, a non-mergeable frame after a merge and both kinds of
pressure, but not a chain of more than two frames. It has no tag conflicts,
which the pipeline model covers, and takes each decision atomically, so it
pushes at most a chain and a frame alone per decision without modelling the
two pushes of one cycle. Timeouts are a free choice with no timer. Arbiter
fairness, bank arbitration, the write queues and the egress rate are outside
it.

Every start, crossing, decision and walker step is a rule of its own. Ports
never start in the same step, so the margin of four in the record reserve
(two in the model) is stronger than the model needs, and the same-cycle
starts that it covers are left to the RTL assertions. A walker step that
finds the queue emptied in the same cycle as a push is not modelled. The
page prefetch registers are not modelled, so neither the reserve term for
a port that has taken both pages and holds a prefetched one nor the order
in which the pool refills the registers is checked, and new pages are the
lowest free ones rather than the two lowest and two highest. The walker drops the holds of a frame in the step in which it
takes its record, so the time in which the reader holds pages of a record
already freed is not modelled. The slots never run out in this model,
because there are as many slots as flows, and the pipeline model covers
the slot room. Pages and records are plain ranges rather than scalarsets,
because symmetry reduction over them ran at about 3,000 states a second
with four threads,
and the lowest free one is taken as in the RTL. The same model with four
records and eight pages was stopped after 600 s with more than 27 million
states.

The pipeline model holds payload as one sequence bit and a frame count
within the chain, with no pages or records, and leaves out the datagram
queue and the patch queue, which never stall the pipeline. The slot table
is keyed by index rather than by head record. The split and buffer
configurations drop tags and sequence values, and the buffer configuration
also drops non-mergeable frames and flush slots, to stay within the time
limit. The liveness property is that S1 can again accept with room in the
buffer. Full drain of the pipeline was checked as a liveness property only
in a first run of the shared configuration (7,665,360 states, 517 s), which
is past the time limit and is not part of the ``model`` target.

The buffer configuration has five flows on five indexes, each installed at
most once, because it offers no flush and no non-mergeable frame. Four
installs fill the count of rule 7, the fifth flow is then refused, and the
covers show both. Without ``FLOWS_IN_ORDER`` the same configuration explored
more than 16.5 million states in 193 s with no safety error and then did
not finish its liveness proof within the 300 s limit, so only the ordered
form is part of the ``model`` target. The model tests the buffer room and
the slot room directly. The RTL registers both a cycle ahead, which the
model leaves out, and RTL assertions compare those flags with the counts in
every cycle.
