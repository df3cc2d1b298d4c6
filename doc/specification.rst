.. ==========================================================================
.. specification.rst : function, clocking, floorplan and budgets
.. ==========================================================================

===============================
ipoib_bridge specification
===============================

1 Design
========

``ipoib_bridge`` joins one 400G InfiniBand port of a gateway to four 100G
Ethernet ports in IPoIB connected mode. Toward Ethernet it takes IPoIB
datagrams of up to 64 KB from a 512-bit AXI4-Stream, strips the IPoIB
header, cuts TCP payload to each port's MSS and sends every segment as an
Ethernet frame with rewritten IP and TCP headers. Toward InfiniBand it
merges in-order TCP frames of one flow, from any of the four ports, into
datagrams of up to 16 KB of payload and sends them on a second 512-bit
AXI4-Stream. The process is ASAP7 and the core clock is 1.0 GHz.

The design has two levels. The partition ``eth_port`` is hardened once
and placed four times (``u_port0`` to ``u_port3``). It holds the lane
capture and launch registers, the lane clock-crossing FIFOs, the receive
deskew and header parser with its checksum checks, and the transmit
staging bank with header insertion. The top ``ipoib_bridge`` holds
segmentation, the coalescing page store and header pipeline, bank
arbitration and the APB registers. Ports, buses and registers are given in
the interface document.

The block is sized by ``LANE_FIFO_DEPTH``, the depth of each of the 32
lane FIFOs of a partition. It may be 6, 8, 10 or 12 and is set to 6, the
depth that comes nearest the planned 26,000 cells. The partition places
29,976 cells at depth 6 (run ``eth_port_place_4``). The deskew pops all
four lane FIFOs together and takes up the skew in five register taps per
lane, so a FIFO holds no words for the deskew. The receive unit bench and
the top-level bench give the same results at depth 6 as at 8.

2 Throughput
============

2.1 Line rate
-------------

A port moves one 16-byte column per lane clock, 781.25 MHz times 16 bytes
or 100 Gb/s, in each direction. The partition crosses each column to the
core as one 128-bit beat, and the core path of a port carries one beat per
1.0 ns cycle, or 128 Gb/s. A port therefore uses 78% of its core path.
The four ports together need 3.125 beats per cycle each way, and the top
moves them as 512 bits per cycle on ``s_axis`` and two 256-bit bank words
per cycle in the egress reader.

A start is always placed in lane 0 of a column, so a 1514-byte frame
(1,522 bytes with preamble) uses 96 columns including the gap, and the
frame byte rate of a port is 1514 / 1536 x 100 = 98.6 Gb/s. The workload
run measures this rate (``FIGURE port_gbps_min``) against the limit of
96 Gb/s.

2.2 Receive store
-----------------

Each frame is stored from frame byte 8, so a 1514-byte frame is 1,506
bytes or 48 words of 256 bits, and a 60-byte to 72-byte frame is two
words. The egress reader reads two words per cycle. At 1514-byte frames
on all ports it needs 4 x 0.78 / 2 = 1.56 words per cycle, and at 72-byte
frames (6 columns each) 4 x 2 / 7.68 = 1.04 words per cycle, both below
2.0.

A frame of 60 bytes takes five columns including the gap (6.4 ns), so
four ports give at most 0.625 descriptors per core cycle. The header
pipeline takes one descriptor per cycle for any mix of flows, which leaves
at least 0.375 idle slots per cycle for page-pressure flushes and the
timeout walker.

Each port writes its frames through a write queue of four words. A queue
is urgent when it holds two or more words or when its head is the last
word of a frame. An urgent head wins its bank from the egress reader and
goes first among the writers of its write bus, where the order otherwise
rotates every cycle, so it is written within four cycles of reaching the
head. A good frame's descriptor is released to the header pipeline once
only its last word is left in the queue. The reader reaches the frame ten
cycles after the descriptor is taken at the earliest, by which time that
word is written. A frame discarded after its start drops its holds on
its pages only once its last word is written, because a page back in the
pool can be written by another port at once. So does a good frame whose
padding runs into a page past its last byte read, and its descriptor is
released only then.

2.3 Page pool and frame records
-------------------------------

The eight coalescing banks of 256 words of 256 bits hold 64 KB, which is
32 pages of 2 KB. Word w of page p lies in bank (p + w) mod 8, so the
first words of consecutive pages fall in different banks. A pair is two
words (64 bytes), and every frame starts on a pair boundary. Each port
writes its frames one after another into a page of its own, so a page
holds up to 32 minimum frames. A frame starts at the next pair boundary of
the port's page, or on the page in the port's prefetch register when that
page is full. When the next word of a frame falls past the end of its
page, the port takes its prefetched page and records the link from the
old page to the new one. A frame of up to 4,096 bytes (128 stored words)
therefore takes at most two new pages, and the egress reader follows the
links. The pool refills empty prefetch registers in the next cycle,
picking the two lowest and the two highest free pages. It serves first the
ports inside a frame that may still take a page, then the ports between
frames, then the ports whose frame may take no more, each group in a
rotating order. A port between frames is served only from the free pages
that the frames in progress cannot still need: the free count less the
pages those frames may take and less every other prefetched page. A port
that may take no more is served only while the free count exceeds the
reserve below. So a page counted for a frame in progress never goes to
another port's register, and every frame started finds a prefetched page
at each crossing, whatever the reader and ``m_axis`` do. A frame that still
found none would be discarded at its end and counted in ``RX_NO_PAGE``,
and the port's next frame is stored whole.

Each page has a hold count. A page taken from a prefetch register starts
at two, for its port and for the frame that takes it. A frame that starts
inside the port's page adds one, and the port drops its own hold when it
takes its next page. The reader drops one when it leaves the page within a
frame or ends the frame in it, and a frame that is discarded drops one
from every page it touched. A page whose count reaches zero returns to the
bitmap. A frame starts only while the free pages, in the bitmap and in the
prefetch registers, cover every page that the ports may still take: two
for each port between frames, the starting ports included, two less the
pages already taken for a port inside a frame, and for a port that may
take no more the page in its prefetch register. With all ports between
frames this reserve is eight pages. ``PAGES_FREE`` and the pressure rule
also count a port's page that holds no frame as free, so an idle store
reads 32.

A frame is described by one of 256 frame records, which holds its start
page and pair, its last byte, the offset of its payload, its port and the
link to the next frame. A record is allocated, lowest free first, when the
header pipeline takes the frame's descriptor, and freed when the egress
walker takes it. A frame starts only while the free records cover every
frame started and not yet given its record, plus four for the ports that
may start in the same cycle. The record test is registered from the
counts of the cycle before, so it asks for five more, for the record
taken and the four starts of that cycle, nine above the frames in flight
in all. Records and pages are judged against one count each, so any set
of ports can start together and every frame started finds its pages and
its record. Page holds and drops are summed per page into registers and
reach the counts two cycles after a port's take or hold, and freed pages
reach the free-page count a cycle after the bitmap. Both can only keep a
page from a start a little longer.

Pressure flushes the resident chain with the most records whenever 160 or
fewer records (``LOW_RECORDS``) or 16 or fewer pages (``LOW_PAGES``) are
free, one such flush at a time until it reaches the datagram queue. A new
flow is installed only while more than 164 records are free or held by
queued datagrams not yet taken by the walker (``INSTALL_RECORDS``), and
more than 18 pages are free (``INSTALL_PAGES``), and only while one of the
32 resident chain slots is free. The header pipeline reports the records
of every datagram that it queues, and the page store counts them in
``records_returning`` until the walker takes each one. An assertion checks
that the returning and free records never exceed 256 together. The
largest chain is found in two register stages, so the counts it is chosen
by are two cycles old.

A port holds the header fields of one received frame until the header
pipeline takes its descriptor, and the next frame of that port is dropped
if it ends before then, 6.4 cycles later for minimum frames. The pipeline
never waits for the egress reader or for the tag table, so a descriptor
waits only for the arbiter. Flushed datagrams form one queue linked
through the records: each datagram is linked behind the last record
queued, so the queue holds every record and cannot fill. A merged
datagram also takes an entry of a 16-entry patch queue for the header
fields it is rewritten with. A chain flushed while that queue has no room
is queued unmerged, and its frames then leave as datagrams of their own.
A long datagram at the reader therefore holds back only the datagrams
behind it, not the ports.

While the reader moves a datagram of D stored bytes in D / 64 cycles, four
ports of minimum frames start 0.625 frames per cycle, each taking a
record and 64 bytes of a page. The store must so hold every frame that
arrives while the reader moves the longest datagram, 16 KB in 256 cycles.
The record count was set with a cycle model of the store
(``scripts/store_sizing.py``), which leaves out bank conflicts and the
write queues. The table below gives its losses on twelve seeds for two
mixes at the least gap: that of ``line_rate_mix`` (one TCP flow a port,
2% of the frames 100 to 1,514 bytes, the rest 60 bytes), and 1,514-byte
frames merged to 16 KB datagrams on port 0 beside minimum frames on ports
1 to 3.

========  ==========  ====================  =================
Records   Pressure    ``line_rate_mix``     16 KB beside
          below       lost of 3,204         minimum frames
========  ==========  ====================  =================
32        16          26 to 59              161 to 272
64        32          0 to 2                159 to 201
128       48          0                     117 to 150
256       96          0                     0 to 38
256       160         0                     0
========  ==========  ====================  =================

2.4 Segmentation
----------------

Segmentation keeps one context for each TDEST value and takes the
``s_axis`` beats in their arrival order from a two-entry queue. The beat at
the head is issued as one operation, and a port issues at most every other
cycle, so the beats of different ports can alternate at one per cycle. The
first beat of a datagram is decoded before any of its payload moves. The
decode is registered, then written into the port's context, and the
context's beat bounds are formed one cycle after that, so the head waits
four cycles before the first payload operation.

The IP and TCP headers are captured into an image of frame bytes 12 to 93
for each port, from the first beat and the first 20 bytes of the second,
which holds headers of up to 80 bytes. With an IP header of up to 44 bytes
(IHL 5 to 11) the TCP sequence number, data offset and flags lie in the
first beat. From IHL 12 the data offset and flags lie in the second beat,
and from IHL 14 the sequence number too, so the decode of such a datagram
is split. The first part decodes the first beat and keeps the IP total
length and header length in the port's context, and the identification
and, for IHL 12 and 13, the sequence number in the header former's fields.
The first beat is then skipped, and the second part decodes the next beat
of the same port. The table below gives the cycles at which the first
operations of a datagram issue when its beats follow each other at the
head. They follow from the blocking rule above.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Cycle
     - IHL 5 to 11
     - IHL 12 to 15
   * - 0
     - Decode of the first beat
     - Decode of the first beat (first part)
   * - 4
     - First payload operation
     - Skip of the first beat
   * - 6
     -
     - Decode of the second beat (second part)
   * - 10
     -
     - First payload operation

A split therefore holds the head six cycles longer, under 1% of the
1,025 beats of a 64 KB datagram. The second part can still find that the
datagram is not to be cut (data offset under 5, headers over 80 bytes or
over the IP total length, or a datagram that ends inside its headers).
Its first beat has left the queue by then, so it is sent unchanged with
its first 60 packet bytes taken from the captured image as the frame
header.

3 Clocks
========

3.1 Domains
-----------

The clocks and their loads are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Clock
     - Frequency
     - Loads
   * - ``core_clk``
     - 1000 MHz
     - All core logic of the top and the four partitions, all 17 SRAMs
   * - ``rx_fclk_<L>`` (16)
     - 781.25 MHz
     - One lane's 36 capture registers and its FIFO write side
   * - ``tx_clk`` (4)
     - 781.25 MHz
     - One port's transmit FIFO read sides and launch registers
   * - ``tx_fclk_<L>`` (16)
     - 781.25 MHz
     - Output only, ``tx_clk`` inverted
   * - ``pclk``
     - 100 MHz
     - APB side of the registers

All clocks are asynchronous to each other, apart from each ``tx_fclk``
and its ``tx_clk``. Every crossing goes through a dual-clock FIFO with
Gray pointers or through a request and acknowledge handshake, with
two-stage synchronizers behind the ``sync_bit`` wrapper. In scan shift
every clock runs at 100 MHz with ``scan_en`` held at 1.

3.2 Core clock
--------------

``core_clk`` enters at the top's southwest corner. Its tree is a trunk
from the corner to a spine that runs east and west between the partitions
and the bank row, with a tap into each partition's ``core_clk`` pin at the
middle of its south edge. The partition pin's arrival is the top's sink
arrival less the partition's own insertion. Insertion from the corner pin
to every sink is at most 595 ps and skew across both levels at most
100 ps.

The SRAM clock pins are clocked about 40 ps before the registers around
them, a useful skew inside the 100 ps, because each of the top's 2,746
SRAM inputs would otherwise need about 50 ps of hold buffering at every
corner.

3.3 Receive lanes
-----------------

Receive data is valid from 300 ps before to 300 ps after each rising edge
of its ``rx_fclk`` at the partition pins. The 36 capture registers of a
lane are clocked on that rising edge and placed beside the lane's pins.
With the clock reaching them within 150 ps and within 25 ps of each other,
the setup margin is 300 ps plus the insertion less the data wire and the
register's setup time, and the hold margin is 300 ps less the insertion
plus the data wire less the hold time. The capture registers therefore
need no data delay cells.

3.4 Transmit lanes
------------------

Each transmit bit must change within 50 ps of the falling edge of its
lane's ``tx_fclk``. The output check therefore compares each data bit
with the falling edge of ``tx_fclk`` that leaves on the same ``tx_clk``
edge, a multicycle of 0 for setup and -1 for hold. This holds because the
PCS samples each word with the rising edge of the forwarded clock that
travels beside it, half a period after the edge that the window is
measured against, so no other edge relation exists between the two. The
testbench's lane monitor (``tb/tx_lane_monitor.sv``) holds this relation on
every lane: it fails a run if a forwarded clock rises while ``tx_clk`` is
high, and it samples each word on the forwarded clock's rising edge. The launch registers are clocked on the rising edge of
``tx_clk``, and ``tx_fclk_<L>`` is made beside them from the same leaf net
through one inverter cell, so its falling edge follows the rising edge of
``tx_clk`` by the inverter's delay. Data and forwarded clock then leave
through output buffers of one cell type. The skew at the pin is the
register's clock-to-output delay less the inverter's delay, plus the
difference of the two wires, and must stay within 50 ps at SS and FF. The
cells are chosen from Liberty so that the difference stays well inside
that window at both corners. The per-lane table of measured skew is part
of the hand-off.

4 Memories
==========

Every SRAM is instantiated through a wrapper and has a behavioural model
of the project's own in ``model/macros``. The macros have only a typical
timing view, so their timing carries a 10% derate, and figures that rest
on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 24 8 10 36

   * - Memory
     - Cell
     - Count
     - Level
     - Use
   * - Coalescing banks
     - ``fakeram7_256x256``
     - 8
     - top
     - 32 pages of 2 KB striped by word over all eight banks, shared by
       the frames of one port
   * - Staging banks
     - ``fakeram7_256x256``
     - 4
     - partition
     - Two 4 KB frame slots
   * - Merge state
     - ``fakeregfile_128x64``
     - 4
     - top
     - 128 bits for each of 256 flows (two macros wide, two deep)
   * - Tag table
     - ``fakeram7_256x32``
     - 1
     - top
     - 32-bit tag for each of 256 flows

5 Header pipeline
=================

The header pipeline keeps the per-flow state and takes one decision per
cycle in five stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S1
     - Hash the flow key to an 8-bit index and a 32-bit tag; read the tag
       table and the merge state
   * - S2
     - Compare the tag; replace the state read by a newer one from S3, S4,
       S5 or the write-back register
   * - S3
     - Check sequence and flags; decide append, new flow, flush then new,
       own datagram or drop; compute the new state
   * - S4
     - Link frame records into chains and push flushed datagrams to the
       page store's queue
   * - S5
     - Write the merge state and, for a new flow, the tag and the chain
       slot; keep the state and index one more cycle in the write-back
       register; report the records of the datagrams queued in S4
       (``flush_records``)

Four rules keep the pipeline at one descriptor per cycle with no stall in
any stage. A descriptor whose index is invalid does not read the tag
table. A tag is written only into an invalid entry, from a four-entry
buffer, in a cycle in which S1 does not read, and S2 compares against
every buffer entry. S3 installs a new flow only while the tags held in
that buffer and the installs in S4 and S5 number fewer than four
(``TAG_BUFFER_SIZE``), and while one of the 32 resident chain slots is
free with the installs in S4 and S5 counted. Otherwise the frame goes as
its own datagram, as when records or pages are short, so the tag of every
install finds a free entry when it leaves S5 and S1 never waits (review
R23). The buffer registers this
room test a cycle ahead, and an assertion compares it with the count. A
descriptor whose tag differs from a valid resident goes as its own
datagram and leaves the resident in place. Because the merge-state macro
gives no defined read when one address is read and written on the same
edge, the state written in S5 is held one more cycle and forwarded from
there. The protocol and this pipeline were model-checked before their
RTL was written (``doc/model_checking.rst``).

The model checking settled six rules that the RTL follows. Forwarding
matches on the index alone and the youngest source wins. A descriptor
that read the tag table never writes a tag, so a frame that finds its
index freed by an older frame still in flight is sent as its own
datagram. Page-pressure and timeout flushes pass S1 to S5 as operations
on an index, with no tag access. Such an operation names its chain by
head record, and one that finds another chain at its index, because the
chain chosen has left since, changes nothing and is no forwarding source,
since the tag it carries was never read. This rule was added to the
pipeline model after the ``review_lanes`` run found a frame sent ahead of
an older frame of its flow. A frame is appended only
while the flow's payload stays within 16,384 bytes.

Merged datagrams get their header checksums in the egress reader, from
the first frame's header chunk. Four merged datagrams can be between the
chain walk and the output at once, each in a patch slot of its own, so
that one does not wait for the checksums of the one before it.

6 Floorplan
===========

6.1 Partition
-------------

The partition is a 2:1 rectangle at 58% starting utilization, about
75 by 150 um, routed on M1 to M6 with its power pins on M6. Its area
follows from the planned size: 26,000 cells of about 0.14 um2 on average
take about 3,700 um2, and the staging bank 2,793 um2, which at 58% give
about 11,200 um2. As built it is 82.9 by 162 um, because it places about
30,000 cells (run ``eth_port_place_4``). The lane pins lie on the north short edge, facing the
PCS, with the receive lanes in the west half and the transmit lanes in
the east half, and the core-side pins lie on the south edge. Capture,
launch and lane FIFOs sit under the lane pins. The staging bank is 84 um
tall, more than half the height, so it lies flush in the south-east
corner with its pins facing west, and the lane logic keeps to the north
60 um. The parser and header insertion lie west of the bank.

6.2 Top
-------

The specification plans the top at about 360 by 320 um. The four
partitions stand in a row along the north edge, 4 x 82.9 um wide with three
channels of 10.8 um that take routing only. Below them a strip holds the
receive write units, the header pipeline with its four merge-state macros
and the tag table, and the transmit holding registers. The five memories
stand at the strip's east end on the bank row's keep-out, pins west, so
that the strip's middle keeps every east-west layer for the buses between
the write units, the header pipeline and the bank channels. Below that the
eight coalescing banks stand in four facing pairs, mirrored so that each
pair's pins face a shared logic channel of 20 um. Banks b and b + 4 share
a write bus and form a pair, and the pairs stand as (0, 4), (2, 6),
(1, 5) and (3, 7) from west to east, so that the reader's low word (even
banks) and high word (odd banks) each stay in one half of the row. The
strip along the south edge holds segmentation, the egress reader and the
``s_axis`` and ``m_axis`` pins. APB pins and registers are on the west
edge, and ``core_clk`` enters at the southwest corner. The top routes
signals on M1 to M7 and carries power on M8 and M9.

The die is 369.8 by 380.2 um (140,580 um2), 22% over the plan. Its
height is set by the cell area, the top's cells at 58% of the free area
outside the keep-outs (375.8 um of core), a little above the stack of
370.0 um. Over a partition
the top has M7 alone, and over an SRAM M5 to M7, so the north strip is
made as tall as the tallest header memory (42 um) plus a 30 um band for
the east-west buses and the partitions' core-side pins. The following
table gives the stack.

.. list-table::
   :header-rows: 1

   * - Row
     - Height (um)
   * - Partitions
     - 162.0
   * - North strip
     - 76.0
   * - Bank row
     - 84.0
   * - South strip
     - 48.0
   * - Stack
     - 370.0
   * - Core, from the cell area and rounded to rows
     - 375.8
   * - Die, with margins
     - 380.2

The top's own logic synthesizes to about twice its plan, and its cells
fill 34% of the free area at synthesis and 72% of the core with the
macros after placement (run ``ipoib_bridge_place_6``).

7 Power
=======

The partition grid uses M1 and M2 rails with M5 and M6 straps. The top
adds M7 straps and an M8 and M9 mesh with a strap of each net every 25 um,
fed from bumps at a pitch of 50 um or less, also over the bank row,
modelled as pads on the M9 straps, and joins each partition's M6 straps
from M7. The static IR drop of 3% is shared
as 2.0% for the top and 1.0% inside a partition, because the drops of the
two levels add. SRAMs are counted at 5 mW for a 256x256 bank and 1.5 mW
for the others, 67.5 mW for the 17 macros. LVT is the main threshold
flavour, and SLVT is used on at most 28% of cells.

8 Verification
==============

The reference model (``tb/ref_model_pkg.sv``) and the top-level testbench
(``tb/ipoib_bridge_tb.sv``) are written from this specification and the
interface document. The bench checks the top against the model and tests
each partition in place. Its runs and what each checks are given in
``doc/verification.rst``. Every review finding is covered as listed in
``doc/design_review.rst``.

9 Status
========

The RTL was frozen at commit 72758f4. A later RTL change needs a reason
from a report, a review or a failing test, which its commit names, and the
whole flow is then run again from synthesis. The changes since the freeze
are listed below, each with the test that failed before it and passes
after it (design review findings R14 to R23).

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Change
     - Units
     - Test
   * - An error code counts as data for a lane's start mark
     - ``rx_deskew``
     - unit rx ``reset_error``, ``realign_error``
   * - The deskew and the read side of the lane FIFOs enter the receive
       reset on a clock edge
     - ``rx_path``
     - unit rx ``reset_edges``
   * - The core side takes the transmit reset through a synchronizer
     - ``tx_path``
     - unit tx ``txedges``
   * - A frame open across a transmit reset is cancelled at its close
     - ``tx_staging``
     - unit tx ``headerless``, ``headerless_axis``; ``lossless``
   * - The reserve is counted per port against the exact free count, and
       a new flow is installed only above 18 free and returning pages. A
       frame's last word wins its bank, and its descriptor is released
       once only that word is left
     - ``pg_page_pool``, ``pg_write_unit``, ``pg_bank_arbiter``,
       ``page_store``, ``header_pipeline``, ``hp_flow_table``
     - ``lossless``; ``make model`` (``flow_merge``)
   * - The lane FIFO overflow assertion is judged outside reset only (no
       change to the logic)
     - ``rx_path``
     - signoff ``gatesim`` at the top, random start 3
   * - An error code counts as a control byte in the word before a lane's
       start mark, and a word that makes a mark is never that word
     - ``rx_deskew``
     - unit rx ``error_end``
   * - The page pool refills empty prefetch registers in the next cycle:
       ports inside a frame that may still take a page first, ports
       between frames only from the pages that frames in progress cannot
       still need, and ports that may take no more only above the reserve.
       A frame that loses a crossing is counted in ``RX_NO_PAGE`` and the
       next frame of its port is stored whole
     - ``pg_page_pool``, ``pg_write_unit``
     - unit page_store ``refill_stress``, ``held_crossing`` and the refill
       check of every run; ``held_crossing``; ``lossless`` (``prefetch_gap``
       part)
   * - Frames of a port share its pages, with a hold count per page, and
       are described by 256 frame records. Flushed datagrams are queued as
       a list through the records, merged ones with a 16-entry patch
       queue, and resident chains take one of 32 slots. Pressure and
       installs follow the free records and pages
     - ``pg_page_pool``, ``pg_write_unit``, ``pg_frame_table``,
       ``page_store``, ``egress_walker``, ``egress_issue``,
       ``header_pipeline``, ``hp_flow_table``, ``hp_decide``, ``hp_pkg``
     - ``line_rate_mix``, ``line_rate_jumbo``, ``line_rate_mix_flows``,
       ``lossless``; unit page_store and header_pipeline; ``make model``
   * - The descriptor release comes from registers, the arbiter gives a
       one-hot select, and each port's key is hashed beside the arbiter,
       with the same behaviour at every port (timing of the release path)
     - ``pg_write_unit``, ``hp_arbiter``, ``header_pipeline``
     - assertions against the former release decode; ``ipoib_bridge:slack``
   * - A new flow is installed only while the tag write buffer has room
       for its tag with the installs in S4 and S5 counted, and S1 no
       longer stalls
     - ``hp_tag_buffer``, ``hp_decide``, ``header_pipeline``,
       ``hp_arbiter``
     - unit header_pipeline ``newflows``; ``make model``
       (``header_pipeline_buffer``)

Bench, mutant and coverage results stand in the README, and coverage runs
in CI at both levels. Results against the targets are in the README and in
``runs/``.
