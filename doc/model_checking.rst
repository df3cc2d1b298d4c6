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
the receive write units, the header pipeline and the egress reader, and holds
every page of the pool by name. ``murphi/header_pipeline.m`` is the header
pipeline S1 to S5 cycle by cycle, with its tag table, merge-state memory,
valid registers, forwarding paths and tag write buffer. Both are run by the
``model`` target of ``murphi/model.mk`` from the repository root, with build
output in ``build/murphi/``. Each check is generated, compiled with
``cc -O2 -mcx16`` and run with four threads and a limit of 300 s.

1.1 Flow merge model
--------------------

Two ports receive frames of two flows. A frame takes one or two pages and
carries one payload unit per page. Its sequence number is either the next one
of its flow or one unit past it. A write unit takes the first page at the
start of the frame and the second page later, and at the end either hands a
descriptor to its port's queue or, on a checksum failure, frees its pages.
The pipeline decides one descriptor at a time from any port. It appends,
starts a new flow, flushes then starts anew (sequence gap or size limit),
flushes and sends a non-mergeable frame alone, or sends the frame alone. Page
pressure flushes the flow that holds most pages, and a timeout may flush any
resident flow at any time. The egress reader takes datagrams from the flush
queue in order and frees each page once read. The flush queue has one entry
per page and no decision waits for it, because every queued datagram holds
at least one page that the reader has not freed.

Every page has one recorded holder: the free list, a write unit, a
descriptor queue, a flow chain, or the flush queue and egress reader. Each
hand-over names the holder that it expects, so a page sent by a unit that
does not hold it is an error, as is any message that its receiver cannot
take in its present state.

1.2 Header pipeline model
-------------------------

The model advances the whole pipeline by one core cycle per rule. In each
cycle the arbiter presents nothing, a descriptor of any flow with either
sequence value and either mergeable value, or a flush slot (the page-pressure
and timeout flushes) on any index. The timing follows the memories.

* S1 samples the valid register of its index, reads the tag table only when
  that bit is set, and reads the merge state.
* A merge-state read in the cycle in which S5 writes the same index returns
  an undefined value, which is an error if it is ever used.
* S2 forwards the youngest result of S4, S5 or the write-back register of the
  same index. An older operation still in S3 marks the descriptor, which then
  takes that result in its own S3 cycle. Otherwise the tag comes from the
  youngest matching entry of the tag write buffer, or else from the tag read.
* S3 decides and computes the new entry. S5 writes the valid register and the
  merge state and puts a new flow's tag into the buffer.
* The buffer writes one entry into the table in every cycle in which S1 does
  not read it. S3 installs a new flow only while the buffer's entries and the
  installs in S4 and S5 number fewer than four, and otherwise sends the frame
  as its own datagram (``INSTALL_ROOM``). S1 never stalls.

A sequential reference of every entry is updated in S3 order. The entry that
each operation sees in S3 must equal the reference entry at that moment.

2 Sizes
=======

The sizes are the smallest at which requests collide on a page, a flow or an
index. The flow merge model uses the sizes below, scaled down from 32 pages,
a reserve of two pages for each port between frames, page pressure at 16 or
fewer free pages, no install at 18 or fewer free and returning pages, and a
16 KB merge limit.

=====================  =====  ============================================
Constant               Value  Meaning
=====================  =====  ============================================
``PORTS``              2      ports with a write unit and descriptor queue
``FLOWS``              2      flows, each sending ``FRAMES_PER_FLOW`` frames
``FRAMES_PER_FLOW``    2      frames per flow in one run
``PAGES``              6      pages in the pool
``PORT_RESERVE``       true   a frame starts only while the free pages cover
                              two for every idle write unit and two less the
                              pages held for every busy one
``RESERVE``            2      with ``PORT_RESERVE`` false, frames start only
                              while more pages are free
``PRESSURE_FREE``      3      page pressure at this or fewer free pages
``INSTALL_FREE``       4      no flow is installed at this or fewer free and
                              returning pages
``FRAME_PAGES``        2      largest frame in pages
``CHAIN_LIMIT``        3      merge limit in payload units (pages)
``FLUSH_QUEUE``        6      datagrams held between pipeline and egress,
                              one per page (``PAGES``)
=====================  =====  ============================================

The header pipeline model is checked in three configurations, given in the
table below.

=============  =====  =======  ====  ========  =====================================
Configuration  Flows  Indexes  Tag   Sequence  Operations offered
=============  =====  =======  ====  ========  =====================================
shared         2      1        1 b   1 b       all; chain limit 2 frames
split          2      2        0 b   0 b       all; chain limit 2 frames
buffer         5      5        0 b   0 b       mergeable descriptors only; limit 1
=============  =====  =======  ====  ========  =====================================

In the shared configuration both flows hold the same index, so every
conflict, eviction and stale tag can be reached, and the tag table starts
with every possible content. The split configuration checks that forwarding
and the buffer compare never mix indexes. The tag write buffer fills only
when at least four indexes are installed back to back, and an install is
refused for want of room only with a fifth, so the buffer configuration uses
five flows on five indexes and drops the data that the other two cover. Its
flows differ only by name, so each flow is first offered after every
lower-numbered one (``FLOWS_IN_ORDER``). This leaves out only traces that are
renamings of others.

3 Properties
============

The flow merge model checks the properties in the table below.

===============================  ============================================
Property                         Check
===============================  ============================================
one owner per page               invariant over every page and every structure
free count                       equals the pages on the free list
second page                      a started frame always finds one
order per flow                   frames leave in the order they were decided
no loss or duplication           same check, and at the end every frame is
                                 delivered or counted as a stated drop
merged payload                   sequence numbers contiguous in a datagram
flush queue                      never overflows, with no room test before a
                                 decision or a flush
no deadlock                      every trace ends with all traffic delivered
                                 and every page free
===============================  ============================================

A cover confirms that all four frames of a run can be in the flush queue at
once, which a queue of two entries could not hold.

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
no tag write lost                tag table, valid registers and merge state
                                 equal the reference whenever drained
liveness                         from every state the buffer can again have
                                 a free entry
no deadlock                      some rule is enabled in every state
===============================  ============================================

Covers confirm that the hazards are reached: the write-back register used
after an undefined read (distance 4), the S3 result taken by the next
descriptor (distance 1), a tag taken from the buffer, and, in the buffer
configuration, a full buffer while S1 reads the tag table and an install
refused for want of room. Same-flow descriptors at distances 1 to 5 and five
new flows in a row followed by resident hits are among the sequences that the
arbiter can present, so the review cases (B9 and R23) are inside the checked
state space. An unreached cover fails its check. In the
shared and split configurations an invariant states instead that the buffer
never fills.

Deadlock detection is set to ``stuck``. The flow merge model has one rule
that is enabled only when all traffic is delivered and every page is free, so
any other end state is reported.

4 Results
=========

The results below come from one run of ``make model`` with four threads
(one for ``header_pipeline_no_writeback``) on the tree of the R23 change,
after the install rule of review R23 replaced the S1 stall. Each
counterexample check copies a model with its constants changed and must end
in the named assertion.

=================================  ==========  ===========  =====  ===================
Check                              States      Rules fired  Time   Result
=================================  ==========  ===========  =====  ===================
flow_merge                         4,421,401   16,582,284   227 s  no error
flow_merge_small_reserve           167,833     359,611      4 s    counterexample
flow_merge_small_queue             77,642      158,711      2 s    counterexample
header_pipeline_shared             7,713,240   77,132,400   103 s  no error
header_pipeline_split              5,936,917   41,558,419   55 s   no error
header_pipeline_buffer             499,002     2,966,224    6 s    no error
header_pipeline_no_writeback       2,302,180   5,741,000    33 s   counterexample
header_pipeline_freed_installs     946,230     2,045,770    3 s    counterexample
header_pipeline_buffer_no_room     195,169     513,605      1 s    counterexample
header_pipeline_flush_misses       1,000,370   7,002,590    9 s    no error
header_pipeline_miss_forwards      717,353     2,697,156    4 s    counterexample
=================================  ==========  ===========  =====  ===================

Without the room test the flow merge model reaches 2.1 times the 2,057,685
states (69 s) of the same model with it and a queue of two entries, which
was run again for this comparison. ``flow_merge_small_queue`` shrinks the
queue to two entries and must end in "flush queue overflow".

The two flush-miss checks run with one sequence value (``SEQS`` 1) to stay
within the time limit. ``header_pipeline_miss_forwards`` lets a flush that
finds another chain at its index act as a forwarding source, as the RTL did
before the ``review_lanes`` run found a frame sent ahead of an older frame
of its flow, and must end in "read of undefined value in a.tag".

``header_pipeline_buffer_no_room`` runs the buffer configuration without the
room test (``INSTALL_ROOM`` false) and must end in "tag write buffer
overflow".

The counterexample checks stop at the first error, so their state counts
depend on thread timing. Their traces below come from single-thread runs,
which give the shortest trace. With four threads,
``header_pipeline_no_writeback`` could also stop first at "undefined
merge-state read used", which the missing write-back register causes as
well (3 of 10 repeated runs before the R23 change and 2 of 10 after it), so
``make model`` runs that check on one thread.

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
   * - flow_merge_small_reserve (``PORT_RESERVE`` false, ``RESERVE`` 1)
     - Port 0 starts a two-page frame with three pages free and port 1 another
       with two free. Port 1 takes the last page as its second page and port 0
       finds none.
     - Two-page frames starting on all four ports with the free count at
       the reserve. Every frame gets its second page.
   * - flow_merge_small_queue (``FLUSH_QUEUE`` 2)
     - Three single-page non-mergeable frames, two of flow 1 and one of flow
       0, arrive on both ports and are sent alone before the egress reader
       frees a page. The third datagram finds the queue full.
     - Egress held back for 300 to 600 cycles at a time while four ports send
       short frames (``backlog`` test of the header pipeline unit
       testbench). The queue fill is recorded and must reach 12 datagrams,
       with no stage stalled.

With the committed constants no counterexample remains. Only the second case
changed the design rules, giving rule 5 of section 6. The others confirm
rules that the plan already states.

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
4. Page-pressure and timeout flushes pass through S1 to S5 in idle slots as
   operations on an index. They never read or write the tag table.
5. A descriptor that read the tag table in S1 never writes a tag. When its
   forwarded entry shows the index freed by an older operation in flight, it
   is sent as its own datagram and installs no flow.
6. The tag write buffer is a queue. It writes its oldest entry into the table
   in every cycle in which S1 does not read the table, and an entry is still
   compared in S2 during the cycle in which it is written.
7. S3 installs a new flow only while the tags held in the buffer and the
   installs in S4 and S5 number fewer than four. Otherwise the frame is sent
   as its own datagram. The tag of every install then finds a free entry at
   the start of the cycle in which it leaves S5, and no stage ever stalls.
8. A frame is appended only when the chain's payload with its own stays
   within 16,384 bytes. Otherwise the chain is flushed and the frame starts a
   new one. A chain of exactly 16,384 bytes waits for its next frame, its
   timeout or page pressure.
9. A non-mergeable frame of the resident flow, a timeout flush and a
   page-pressure flush clear the valid bit. A sequence gap and the size limit
   keep the entry valid and start a new chain.
10. The flush queue has one entry per page, and its merged-datagram fields
    one entry per two pages. Every queued datagram holds at least one page
    that the egress reader has not freed, and a merged one at least two, so
    neither queue can fill and no decision waits for it.
11. A frame takes its first page only while the free pages cover every page
    that the write units may still take: two for each port between frames,
    the starting port included, and two less the pages held for a port
    inside a frame. A frame that has started always gets its second page. A
    fixed reserve would have to be at least one page per port, and the
    counted reserve is eight pages with all ports between frames.
12. A frame that fails its checksum frees its pages in its write unit and
    never reaches the header pipeline.
13. Page pressure flushes the flow whose chain holds most pages, counting
    both pages of a two-page frame. It starts while 16 or fewer pages are
    free (``PRESSURE_FREE`` in the model), not at the reserve. A flush
    started at the reserve returns its pages only after about 20 cycles, in
    which four ports of minimum frames start about 12 frames that the
    reserve rule must refuse. A new flow is installed only while more than
    18 pages are free or held by queued datagrams not yet read back
    (``INSTALL_FREE`` in the model). Pages on their way back count for an
    install, while pressure looks at the free pages alone.
14. The egress reader frees each page once read. For each flow, frames leave
    in the order in which the pipeline decided them.

7 What the models leave out
===========================

The flow merge model sends two frames per flow, which is enough to reach the
size limit, a gap, a non-mergeable frame after a merge and page pressure, but
not a chain of more than two frames. It has no tag conflicts, which the
pipeline model covers, and takes each decision atomically. Timeouts are a
free choice with no timer. Arbiter fairness, bank arbitration, the write
queues and the egress rate are outside it. Every start and every page take
is a rule of its own, so a start in the same cycle as another port's page
take at the exact reserve is not modelled, and neither are the page
prefetch registers. A pressure flush reaches the flush queue in the rule
that takes it, and the install and pressure limits enter only as threshold
tests. With four frames in a run the flush queue holds at most four of its
six entries, so the model shows that two entries overflow but never fills a
queue of one entry per page.

The pipeline model holds payload as one sequence bit and a frame count
within the chain, with no pages, and leaves out the flush queue, which under
rule 10 never stalls the pipeline. The split and buffer configurations drop
tags and sequence values, and the buffer configuration also drops
non-mergeable frames and flush slots, to stay within the time limit. A first
version of the split configuration with one sequence bit and a chain limit of
two was stopped after 143 s with 34 million states and a growing queue. The
liveness property is that S1 can again accept with room in the buffer. Full
drain of the pipeline was checked as a liveness property only in a first run
of the shared configuration (7,665,360 states, 517 s), which is past the time
limit and is not part of the ``model`` target.

The buffer configuration has five flows on five indexes, each installed at
most once, because it offers no flush and no non-mergeable frame. Four
installs fill the count of rule 7, the fifth flow is then refused, and the
covers show both. Without ``FLOWS_IN_ORDER`` the same configuration explored
more than 16.5 million states in 193 s with no safety error and then did
not finish its liveness proof within the 300 s limit, so only the ordered
form is part of the ``model`` target. The model tests the room count directly.
The RTL registers it a cycle ahead, which the model leaves out, and an RTL
assertion compares that flag with the count in every cycle.
