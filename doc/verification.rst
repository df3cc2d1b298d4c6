.. ==========================================================================
.. verification.rst : top-level testbench, reference model and runs
.. ==========================================================================

============
Verification
============

1 Testbench
===========

The top-level testbench ``ipoib_bridge_tb`` holds the design once as
instance ``dut`` and works only through its ports. Its expectations come
from a reference model written from the interface specification, not from
the RTL. The partition ``eth_port`` is tested in place: every received
frame passes through one of ``dut.u_port0`` to ``dut.u_port3`` and every
transmitted frame is decoded from its lanes.

The units of the testbench are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Function
   * - ``tb/ref_model_pkg.sv``
     - Reference model: checksums, packet building, segmentation, lane
       coding and decoding, receive classification, merged datagrams,
       coalescing of a fixed descriptor order, datagram scoreboard
   * - ``tb/tb_pkg.sv``
     - Random source, receive lane streams, transmit lane checkers,
       ``s_axis`` datagram source
   * - ``tb/tb_flow_pkg.sv``
     - TCP flows and builders of frames and datagrams
   * - ``tb/rx_lane_driver.sv``
     - Four receive lanes of one port, each on its own ``rx_fclk``
   * - ``tb/tx_lane_monitor.sv``
     - Four transmit lanes of one port, sampled on each lane's ``tx_fclk``
   * - ``tb/axis_source_driver.sv``
     - ``s_axis`` master, one datagram per TDEST in progress, beats
       interleaved by TDEST round robin
   * - ``tb/axis_sink_monitor.sv``
     - ``m_axis`` slave with random or held ``tready`` and protocol checks
   * - ``tb/apb_master.sv``
     - APB3 master that abandons an access when ``presetn`` falls
   * - ``tb/ipoib_bridge_tb.sv``
     - Clocks, resets, register model, runs and the verdict
   * - ``tb/bench.mk``
     - Build and runs without sign-off

1.1 Clocks and resets
---------------------

``core_clk`` takes its period from the plusarg ``+period_ns`` (1.0 ns in
every run). The 16 receive lane clocks and the four transmit clocks run at
1.28 ns, and ``pclk`` at 10 ns. Each of these starts at a phase derived
from the seed, so every lane meets the core clock at its own offset. Receive
data changes on the falling edge of its lane clock, half a period from the
capture edge.

Every reset pin starts high and falls 1 ps later, before any clock edge, and
is released after 53 ns or more, in a random order over a few nanoseconds.
The falling edge is what a four-state simulator sees as X goes to 0. A
two-state simulator that starts a pin at a random 0 would see no asserting
edge, and the reset synchronizers would hold a random released output until
their first clock edge. The runs then send two frames on
each port, which the deskew stage may take to align because the lanes
leave reset on their own clocks (section 2.4).

2 Reference model
=================

2.1 Segmentation
----------------

The model cuts an ``s_axis`` datagram for a port exactly as the interface
specification states in its section 3.3 (Toward Ethernet). A TCP datagram
whose IP and TCP headers take over 80 bytes or over the IP total length,
or whose data offset is under 5, is modelled like a non-TCP packet: sent
unchanged, or dropped over the MTU. Each expected frame is byte-exact,
padding included, and the frames of one port must appear on its lanes in
order. The port's MAC addresses, MTU and MSS are
those of the register model when the datagram is queued, and a run changes
them only while the port has nothing queued.

2.2 Lane coding
---------------

A received frame is coded as a start column (``FB 55 55 55 | 55 55 55 D5``
and frame bytes 0 to 7), its data, FD after the last byte and idles to the
end of that column. One more idle column follows when fewer than nine
bytes of gap would remain. An error code FE may replace one frame byte.
Lane L drives column (its cycle count less its skew), so a skew is a whole
number of words and every lane carries the same column sequence.

The transmit decoder accepts only idle columns (07 with flags 1111) between
frames and a start column as above. Inside a frame every byte is data
until FD, and the bytes after FD must be idles. A start column must follow
a column with a control byte in each of lanes 1 to 3. A frame cut by idles
is accepted only within 200 ns of a transmit or core reset.

2.3 Receive classification
--------------------------

The model classifies each frame by the rules of section 3.4 (Toward
InfiniBand) of the interface specification: IPv4, TCP, checksums, and the
mergeable rule. A frame with a lane error, over 4,096 bytes, or with a
failing checksum is never expected on ``m_axis``.

2.4 Datagram scoreboard
-----------------------

The scoreboard keeps every expected frame in a queue per port and stream,
where a stream is one TCP flow (addresses and ports) or all other frames of
the port. Each ``m_axis`` datagram must be one of the following:

- the oldest waiting frame of its TDEST port and stream, unchanged (IPoIB
  header and the network packet, padding removed)
- a merge that starts with that frame and continues, frame by frame, with
  the oldest waiting frame of any port whose sequence number follows on,
  every frame mergeable, with 16,384 payload bytes or fewer, and with the
  patched headers that the model computes

Nothing else may appear, and every frame must appear exactly once. The
TCP checksum of a merged datagram may read FFFF where the model computes
0000, since both verify. A frame may be passed over by a later frame of its
stream only when it is optional or when drops are allowed in that phase.
Dropped frames are then counted per port and compared with ``RX_NO_PAGE``.

A frame is optional when the design may lose it without fault. This
covers the frames on the lanes around a receive or core reset (from 60 ns
before the assertion to 40 ns after the release) and the first two frames
that start after a release, which the deskew stage may use to find
alignment. Frames that start while the reset is asserted are never
expected. A core reset also makes every frame still waiting optional,
because it clears the coalescing pages.

Where neither timeout nor page pressure can act, the class ``coalescer``
gives the exact datagram sequence of each flow, and the run compares it in
order together with the flush counters.

2.5 Outside the model
---------------------

The model does not predict when a flow times out, when page pressure
flushes it, or which flows share a flow index. These change only which
frames merge, and the scoreboard holds the content exact in every case.
The header pipeline's hash is used only to choose flows whose index
collides. The hash is not checked.

3 Runs
======

Each run is started with ``+test=NAME`` and may take ``+seed=N``. It ends
with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog at 40 us of
simulated time. For ``lossless`` it is 160 us and 12 us more for each
round of ``line_rate_shared``, 256 us with the eight rounds of a sign-off
run, and for ``line_rate_mix`` and ``line_rate_mix_flows`` run alone it is
60 us. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus
     - Checks beyond the scoreboards
   * - ``workload``
     - All ports at line rate both ways: two interleaved flows of
       1514-byte frames per receive port at the minimum gap, one 64 KB TCP
       datagram per TDEST with MSS 1460, beats interleaved by TDEST,
       ``m_axis`` always ready
     - ``FIGURE port_gbps_min`` at 96 or more, frames per merged datagram,
       ``RX_NO_PAGE``, ``M_DATAGRAMS``, ``M_FRAMES``, ``PAGES_FREE``
   * - ``reset_each``
     - Background traffic both ways and APB accesses; each of the ten
       resets alone, once, in mid-traffic, with the access of its kind in
       the first cycle after the release
     - ``s_axis_tready`` low and ``m_axis_tvalid`` low in core reset, lanes
       idle in transmit reset, no spurious frame or datagram, registers,
       ``PAGES_FREE``, lanes aligned
   * - ``reset_min``
     - As ``reset_each`` with every reset at its minimum length: ten single
       resets at random points, all ten together twice, and the receive
       and transmit resets at each of words 0 to 7 of a frame
     - As ``reset_each``
   * - ``reset_apb``
     - ``core_rst_n`` and ``presetn`` asserted at each pclk cycle of an APB
       write, and once during a read; each lane reset during a write
     - In-flight access ends with ``pslverr`` (core) or is abandoned
       (presetn); first read after the release; no write lost, repeated
       or made to another register
   * - ``min_frames``
     - 60-byte frames on all ports with ``m_axis_tready`` low for 1 us,
       then 65 to 72-byte frames at line rate, then frames of 4,068 to
       4,096 bytes on all ports with ``m_axis_tready`` low for 2 us, then
       release pairs (run alone as ``release_pairs``)
     - Drops equal ``RX_NO_PAGE``, no two-page frame ends in error,
       receive counters, ``PAGES_FREE``. In the release pairs, exactly the
       frames that the page reserve allows and the ``PAGES_FREE`` that
       follows with ``m_axis`` held, and the same starts refused after a
       one-page and a two-page read
   * - ``held_crossing`` (after ``min_frames`` in the same entry,
       ``+then=held_crossing``)
     - Four rounds: on every port 16 in-sequence mergeable TCP frames
       (ACK, no options) of eight flows at the least gap, each 3,854 to
       4,084 bytes with probability 0.5 and otherwise 60 to 654 bytes,
       with ``m_axis_tready`` low for 3 to 6 us and then high for 3 us.
       ``+held_rounds``, ``+held_low_min_ns``, ``+held_low_max_ns`` and
       ``+held_high_ns`` set the rounds (8, 10000, 20000 and 20000 give
       rounds of the full length)
     - Every frame leaves ``m_axis`` intact or is missing and counted in
       ``RX_NO_PAGE``; receive counters, ``M_DATAGRAMS`` and ``M_FRAMES``
       exact; at least one frame refused and one delivered over the run
   * - ``errors``
     - Case tables of ``tests/cases``: checksum errors, lane errors at each
       byte of the start column and later, oversize, non-TCP and
       fragments, CE, options, flags, MTU and MSS limits (an MSS of 1,400
       and of 1,461 under an MTU of 1,500 on every port), headers of up to
       76 bytes, non-IPv4 packets over the MTU, one-byte last segment; APB
       error cases, register limits and addresses with ``paddr[11:10]``
       set; a lone flow at ``FLOW_TIMEOUT`` 2 and 1; two flows at
       ``FLOW_TIMEOUT`` 1 behind twelve datagrams with ``m_axis_tready``
       held low (section 3.1)
     - Every receive and transmit counter exact, timeout flush time and
       ``FLUSH_TIMEOUT``, timeout and merge with ``m_axis`` held,
       registers
   * - ``review_pipeline``
     - One flow over four ports at staggers of 0 to 4 columns, four new
       flows then hits, 128 pairs of flows with one index
     - Merging seen across ports, drops equal ``RX_NO_PAGE``
   * - ``review_flows``
     - 300 flows of minimum frames over all ports, then a FIN each
     - No drop
   * - ``review_lanes``
     - Lane skews of 0 to 3 words with receive resets released in
       mid-frame, then one lane a column ahead after a reset
     - Lanes aligned, no frame lost outside the reset windows
   * - ``review_merge``
     - One flow of 4,096-byte frames to the 16 KB flush, one timestamped
       flow with a gap, a CE frame, a PSH frame and a FIN, then merged
       datagrams under random and held ``m_axis_tready``; segments of
       every length modulo 32 bytes on all ports with every MAC address
       bit inverted from the other runs
     - Exact datagram sequence per flow, flush counters, transmit counters
   * - ``long_headers``
     - TCP datagrams with 28 to 40 bytes of IP options
       (``tests/cases/tx_long_header_cases.txt``): five with IP and TCP
       headers of 72 to 80 bytes, and three with 84 or 92 bytes, one of
       them over the MTU
     - Segments of the first five, the others unchanged or dropped,
       ``TX_MTU_DROPS``
   * - ``lossless``
     - 60-byte frames at the least gap on all ports with ``m_axis`` always
       ready: one in-sequence TCP flow per port (400 frames each), 16 flows
       per port chosen at random per frame, and UDP frames (2,400 per
       port), with pauses of 0 to 4 columns every 400 frames; then one TCP
       flow per port (800 frames each) in which 20% of the frames of port 0
       are padded to 2,057 to 2,100 bytes, each followed at the least gap;
       then eight rounds of 100 TCP frames per port at the least gap, each
       frame of one of 16 flows shared by the ports and drawn per frame,
       with a payload of 1 to 1,546 bytes (frames of 60 to 1,600 bytes),
       and a FIN per flow after each round;
       then the traffic of ``line_rate_mix``, ``line_rate_mix_flows`` and
       ``line_rate_jumbo_own`` (section 3.2);
       then, on every port, a non-IPv4 datagram of 3 to 9 KB over an MTU of
       1,500 with ``p<P>_tx_rst_n`` pulsed while its beats are taken,
       followed by a 4 KB TCP datagram (on two ports a zero-payload TCP
       datagram first)
     - No frame dropped, ``RX_NO_PAGE`` unchanged, ``M_DATAGRAMS``,
       ``M_FRAMES``, ``PAGES_FREE`` of 32, stimulus at the least gap,
       datagram order of each shared flow, lanes aligned; every
       segment after the transmit reset on the lanes, ``TX_FRAMES``,
       ``TX_MTU_DROPS``, ``S_DATAGRAMS``; the receive and flush counters
       of the mixed-size parts (section 3.2)

Each part of ``lossless`` also runs alone as ``line_rate_tcp``,
``line_rate_flows``, ``line_rate_udp``, ``prefetch_gap``,
``line_rate_shared``, ``line_rate_mix``, ``line_rate_mix_flows``,
``line_rate_jumbo_own`` and ``tx_reset_headerless``. ``+rounds=N`` sets the
number of 400-frame rounds, and ``+large_percent=N`` and ``+large_gap=N``
the share of padded frames and the idle columns added after each.
``+shared_rounds=N`` sets the rounds of ``line_rate_shared`` (eight by
default), each of which draws its own seed from the run's and prints it.
The sign-off command takes twelve runs at most, so the eight share one
entry. On this RTL, ``prefetch_gap`` run alone passes on seeds 1 to 24 and
``lossless`` without ``line_rate_shared`` on seeds 1 to 12.

``held_crossing`` holds ``m_axis`` while frames that may take two new pages
after their start begin on every port (specification section 2.3). It runs
after ``min_frames`` in that run's entry (``+then=NAME`` runs a second test
in the same simulation, with both watchdogs added), since the sign-off
command takes twelve runs at most. ``held_random`` runs alone and is in no
list: rounds of 60 frames of random kinds on random ports, one in five of up
to 4,096 bytes, one in 25 with a lane error and one in ten with a failing TCP
checksum, with ``m_axis_tready`` low for 2 to 12 us in every other round.
Both hold every frame to leaving ``m_axis`` intact or being missing and
counted in ``RX_NO_PAGE`` (a frame discarded for an error may be counted as
well). The table gives single runs of the bench of bb974f5, built with the
RTL of abb0c08 and with a copy whose ``pg_page_pool.sv``,
``pg_write_unit.sv`` and ``page_store.sv`` are those of 4035a6f.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run, seeds
     - Copy of 4035a6f
     - RTL of abb0c08
   * - ``held_crossing``, 1 to 16
     - Fails on 1, 2, 3, 7, 9, 15 and 16 on the assertion
       ``pg_write_unit: no page for a frame crossing its page``; passes on
       the others
     - Passes on all 16 (10.2 to 16.1 s); seed 1 refuses 28 to 41 frames a
       port and delivers the rest
   * - ``held_crossing``, 1 to 3, assertions off (``+verilator+noassert``)
     - Fails on all three: ``RX_NO_PAGE`` of a port short by two frames of
       those missing, ``M_FRAMES`` one or two over, and a datagram that
       matches no frame (seed 1: 3,877 bytes on port 2 that begin
       ``296c 0000``)
     - Not run
   * - ``held_crossing`` at full length (``+held_rounds=8
       +held_low_min_ns=10000 +held_low_max_ns=20000 +held_high_ns=20000``),
       1 to 4
     - Fails on all four on the assertion
     - Passes on all four (84 to 106 s); seed 1 refuses 68 to 81 of 136
       frames a port
   * - ``held_random``, 1 to 8
     - Passes on all eight
     - Passes on all eight (17.6 to 30.0 s)

``held_random`` finds no lost crossing on the copy on seeds 1 to 8, so it
is no test of the mend; ``held_crossing`` is.

On the RTL of 1ff80a1, whose walker keeps the merged-head bit of its record
in a register, ``held_crossing`` at full length passes again on seeds 1 to 4.

In ``line_rate_shared`` a frame of a flow may end on one port before an
earlier frame of the same flow ends on another, so gap flushes, page
pressure and merged datagrams of several kilobytes mix with frames of
every size. The scoreboard there also holds each flow to the order of its
frames. No frame of a datagram may have ended on the lanes more than 10 ns
before the latest frame of the flow's earlier datagrams
(``+order_margin_ns``), a margin kept because ports differ slightly in the
time from a frame's end to its descriptor. The widest such swap seen was
2.44 ns, over seeds 1 to 8 of ``lossless`` on the flush-queue change. With
the margin set to -5 ns one round fails on six datagrams, which shows that
the check can fail.

The part was added for a loss on the RTL of 8bde512, whose header pipeline
stops while its six-entry flush queue is full and the egress reader moves
large merged datagrams, so that a port's next frame ends while its
previous descriptor still waits. The figures below come from single runs
of the bench on that RTL and on the flush-queue change, in which the queue
holds a datagram for every page.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - RTL of 8bde512
     - Flush-queue change
   * - ``lossless``, seed 1 (the default)
     - Fails in rounds 1, 3, 4, 6 and 7 of eight, ``RX_NO_PAGE`` +5, +1,
       +2 and +0 on ports 0 to 3. The other parts pass
     - Passes
   * - ``lossless``, seeds 2, 3 and 4
     - Fails in 6, 2 and 2 of eight rounds
     - Passes, as on seeds 5 to 8
   * - ``line_rate_shared`` alone, 32 rounds, seeds 1 and 2
     - 30 of 64 rounds lose frames, 26 of them in the burst and 4 only
       among the FIN frames, with ``RX_NO_PAGE`` rising by 1 to 6 a round
     - 16 rounds each at seeds 2 and 3, all pass
   * - ``lossless`` time
     - Not measured
     - 24.6 s against 13.4 s with ``+shared_rounds=0`` run beside it,
       22.0 s in ``make bench``, 130 us simulated

With a round failing at about 30 in 64, eight rounds miss the fault with a
probability of about (34/64) to the power 8, under 1%. The twelve runs of
``make bench`` took 41.6 s together on the flush-queue change, just over
the 40 s that the sign-off command aims at for gate simulation and mutants.

The unit testbenches of the receive and transmit paths
(``tests/unit/rx.mk``, ``tests/unit/tx.mk``) add the reset and lane-error
runs below, each at every lane FIFO depth that the unit builds.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Stimulus
     - Checks
   * - rx ``reset_error``
     - The 164-byte TCP frame whose byte 5 is an error code, 31 columns
       after a 6.7 ns receive reset, then 300 resets of 5.12 to 10 ns at
       random skews, each followed by a frame with an error code (in frame
       bytes 0 to 7 in every other round) and three good frames
     - No good frame that was not sent as that frame, losses only of the
       errored frame and the one after it, ``stat_rx_*`` at each frame end
   * - rx ``realign_error``
     - 300 rounds in one stream, each with a lane slipped by one word
       before a frame with an error code
     - As ``reset_error``, with the errored frame and the next two allowed
       to be lost
   * - rx ``reset_edges``
     - About 100 receive resets in live traffic, each asserted at a
       sub-cycle offset in a cycle where a chosen column (terminate in
       byte 0, any frame end, any column) is on ``col_valid``
     - The deskew's ``col_valid``, ``col_start``, ``col_cut`` and
       ``col_data`` change only at a rising ``core_clk`` edge; a frame open
       at the reset ends with ``rxs_last``
   * - rx ``error_end``
     - 16 streams of TCP frames with payloads of 10 to 1,000 bytes at random
       lane skews, in which 640 frames end with FE in place of FD, every other
       one in the last byte of lane 1 and the others in each byte of the
       column in turn, each followed by a good frame at the least gap or one
       column later
     - Every frame ended by FE leaves with ``rxs_err`` and its bytes up to
       the FE, and every good frame arrives whole, in order and without
       ``rxs_err``
   * - tx ``txedges``
     - 48 transmit resets across the ports in TCP traffic, asserted at
       sub-cycle offsets
     - ``txs_ready`` and ``stat_tx_frame`` change only at a rising
       ``core_clk`` edge
   * - tx ``headerless``
     - ``txs`` driven by the bench: runs of 2 to 24 payload beats from
       index 2 with no header beat, a transmit reset during or after each
       run, then two frames, the first with no payload beats in half the
       rounds
     - Both frames on the lanes exactly, ``stat_tx_frame`` counts two
   * - tx ``headerless_axis``
     - As ``tx_reset_headerless``, 16 rounds through ``s_axis``
     - Every segment on the lanes and counted

The unit testbench of the page store (``tests/unit/page_store.mk``) drives
``page_store`` through its ports with a stand-in for the header pipeline.
The stand-in takes one descriptor per cycle, keeps frames alone or links
them into chains by record, and pushes up to two datagrams a cycle, a
chain or a frame alone first and a frame alone second, with the patch
fields of every merged chain. It pushes a chain merged only while
``patch_room`` is high, and never pushes in a cycle that writes a chain
link, as the header pipeline does. The bench is built with the RTL
assertions.

In every run the bench keeps a model of the store and compares it with
the RTL in each cycle:

- Placement. Each port's pointer follows the rule of specification
  section 2.3, and every word that a write queue pops must go to the word
  of the page that the rule gives. The page of each take is learned from
  the first word written into it, and must not be held by anything else.
  Two cycles after each pop the word is read from the bank macro and
  compared with the frame.
- Holds. A page is held by its port until the port takes its next page,
  by a good frame until the reader has read every word of the frame in it
  that the datagram needs, and by a bad frame until its last word is
  written. The free pages of the pool (bitmap and prefetch registers) may
  never exceed 32 less the pages held. Once the store is idle they must
  equal it, and ``pages_free`` must equal it plus the ports' pages that
  hold no frame.
- Records. A descriptor gets a record that no frame holds, and the
  lowest free one. The walker's takes are read from ``records_free`` and
  free the records in the order pushed, and ``records_returning`` must
  follow the records pushed and taken exactly.
- Starts. Each start is accepted exactly when the free pages cover the
  reserve of the ports, the free records of the cycle before cover the
  frames in flight in that cycle plus nine, a prefetched page is there
  for a start on a new page, and the port's descriptor queue is not
  full. The record test leaves reset passed, as ``records_allowed`` does.
- Release. A good frame's descriptor is shown once only its last word is
  queued, and that word leaves the queue within four cycles.
- Write bus. The read grant, the rotating order and the set of queue heads
  popped follow the rule of specification section 2.2.
- Refill. Each port is classed from the model in each cycle. An empty
  prefetch register of a port inside a frame that may still take a page
  must be valid in the next cycle. The empty registers of ports between
  frames must be refilled as far as the free pages reach once the pages
  that frames in progress may still take and the other prefetched pages
  are set aside, and those of ports whose frame has taken two pages as far
  as the free pages exceed the reserve. Neither group may get more. The
  free pages are those of the bitmap and the prefetch registers, and for
  the refills that must come the pages returned to the bitmap in that
  cycle are left out, because they reach the pool's count a cycle later.
- Crossings. A frame that crosses into a new page must find a page in its
  port's prefetch register.

Every datagram on ``m_axis`` is compared byte for byte, with its TDEST,
against the frames pushed, in push order. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Stimulus
     - Checks beyond the model
   * - ``single``
     - Frames of 60 to 4,096 bytes at a relaxed rate, with bad checksums
       and ``rxs_err``, every frame alone
     - No drop
   * - ``merge``, ``merge_one``, ``merge_large``
     - Chains of one to twelve frames on port 0, and chains up to 16 KB
     - No drop
   * - ``line1514``, ``line65``, ``line60``
     - 1514-byte, 65 to 72-byte and minimum frames on every port at line
       rate
     - No drop; the reader moves 1.69 words per busy cycle or more
       (``line1514``, ``line65``)
   * - ``stall``, ``stall1514``, ``stall_mixed``
     - ``m_axis`` held for 1 us under minimum, 1514-byte, and two and
       three-page frames
     - ``stall`` refuses starts for want of a record
   * - ``reset``, ``err_cut``, ``desc_order``
     - Core resets in mid-traffic, frames cut by ``rxs_err`` before and
       after each crossing, short frames under a busy reader
     - No drop
   * - ``share_pages``
     - 400 minimum frames a port on four ports at line rate
     - Every page a port has left holds exactly 32 frames
   * - ``cross_odd``
     - Frames of 2,057 to 4,096 bytes planned to start at pairs 31, 30,
       15, 1 and 0, on every port at once
     - Every frame starts where planned; 24 or more touch three pages
   * - ``page_return``
     - Held frames in one page, read in any order, a frame that crosses
       out of a page still held, and a port that moves on
     - Pool and ``pages_free`` counts worked out by hand at twelve steps
   * - ``discard``
     - 40 bad minimum frames, a bad 4,096-byte frame at pair 31, then good
       and bad frames of every size sharing pages
     - Pool 31 and 30 after the first two steps, ``pages_free`` 32, no
       record and no datagram
   * - ``records``
     - 247 frames held, four starts in one cycle at nine free records,
       then starts beside a long frame at ten, nine and eight free
       records
     - The four starts accepted and a start at five free refused. Starts
       tested at exactly 10/0, 10/1, 9/1 and 8/0 free and in flight, the
       second accepted at the reserve and the last two refused
   * - ``queue_order``
     - Frames alone, one and two in a cycle, and chains merged and
       unmerged, each alone and with a frame alone, into an empty queue
       and into one held back by ``m_axis``
     - 40 or more pushes of two, 8 or more chains unmerged
   * - ``queue_patch``
     - 48 chains of two with ``m_axis`` held
     - ``patch_room`` falls after 15 or more merged pushes; later chains
       leave one datagram per frame
   * - ``returning``
     - 40 held frames pushed in a burst with ``m_axis`` held
     - Free and returning records make 256
   * - ``line_rate_16k``
     - Three rounds of 200 minimum frames a port behind a 16 KB datagram,
       then 1514-byte frames merged to 16 KB on port 0 beside minimum
       frames on ports 1 to 3, ``m_axis`` always ready
     - No drop
   * - ``reserve``
     - 24 held one-page frames, then frames of 2,057 to 4,096 bytes and
       minimum frames with ``m_axis`` held
     - A start at 8 free pages against a reserve of 8 is accepted and one
       at 7 refused; every frame started is stored whole
   * - ``refill_stress``
     - Minimum frames and 20% of 2,057 to 2,100-byte frames at line rate,
       then with ``m_axis`` held for 2 us
     - No refusal while ``m_axis`` is ready
   * - ``held_crossing``
     - Eight rounds of 16 TCP frames a port of eight flows at the least
       gap, each 3,854 to 4,084 bytes with probability 0.5 and otherwise
       60 to 654 bytes, with ``m_axis`` held until 1 to 2 us after the
       last frame and then ready for 2 us. Then eight rounds of 60 frames
       of random kinds on random ports, one in five up to 4,096 bytes and
       one in 20 with a lane error, with ``m_axis`` held for 2 to 12 us in
       every other round
     - Every frame leaves whole or is refused at its start and counted in
       ``stat_no_page``. No frame is dropped at its end. Starts refused for
       pages, three-page frames and good frames behind a refused or bad
       frame of their port all occur

``held_crossing`` shows the prefetch allocation of specification section
2.3 under a held ``m_axis``. The table below gives its results on seeds 1
to 16 with the bench of cba1582, on the mended RTL of abb0c08 and on a
copy whose ``pg_page_pool.sv``, ``pg_write_unit.sv`` and ``page_store.sv``
are those of 4035a6f. The copy was run with the assertions on and with
them off (``+verilator+noassert``), as in a netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Seeds
     - RTL of 4035a6f, assertions on
     - RTL of 4035a6f, assertions off
     - RTL of abb0c08
   * - 1 to 6, 8 to 11, 13 to 16
     - Stops on ``pg_write_unit: no page for a frame crossing its page``,
       after the bench's crossing check reports the same crossing (seed 1:
       port 2 at cycle 28,829)
     - 1 to 4 crossings without a page. 1 to 3 frames are neither
       delivered nor counted (seed 1: 992 sent, 504 delivered, 378
       refused, 109 bad), and a later datagram differs from byte 8 or 9
     - Pass
   * - 7, 12
     - No crossing lost. Fails on the refill check alone (3 and 2
       errors), with a register of a port whose frame may take no more
       refilled while the free pages do not exceed the reserve
     - As with the assertions on
     - Pass

On every seed the copy's first error is such a refill, 169 to 28,411
cycles before the first lost crossing. On abb0c08 the runs refuse 327 to
425 starts for pages, 86 to 113 frames touch three pages, and 97 to 128
good frames follow a refused or bad frame of their port. Each seed takes
3.7 to 5.0 s. With ``make unit-page-store`` at cba1582, all 25 runs pass
on seed 1 and ``line65`` misses its bar on seed 3 (1.688 words per busy
cycle).

On the RTL of de21bcf the 23 runs other than ``line65`` pass on seeds 1
to 8 (184 of 184). ``line65`` passes on seeds 1, 2, 4 and 6 with 1.729 to 1.835
words per busy cycle and misses its bar of 1.69 on seeds 3, 5, 7 and 8
with 1.674 to 1.688. The cause has not been traced on this store. ``make
unit-page-store`` runs seed 1 and reports seed 3 as a listed miss. On
seed 1 the bound on the free pages was met with no page to spare in all
but 89 of 182,934 cycles checked, so the model follows the pool closely.
Those 89 cycles fall in ``discard``, ``err_cut``, ``single`` and
``stall_mixed``, the runs with bad frames, whose holds the pool drops
after the model does. The
earlier runs ``urgent``, ``refill``, ``refill_next_two`` and
``reserve_two_page`` were written for one page a frame and were dropped.
``urgent`` placed frames in chosen pages, which the shared pages no
longer allow, and the write bus rule it exercised is checked in every
run. The refill runs timed a frame start against a second-page take,
and the start now falls in the page just taken.

In every run the page store testbench also models the write bus rule of
specification section 2.2 and compares it with the arbiter in each cycle:
the read grant, the rotating order, which must step by one a cycle, and
the set of queue heads popped. On seed 2 a head was popped past a
higher-ranked writer of another bus 79,026 times over the runs. The header
pipeline's run ``pressure_clear`` takes a pressure flush of a four-record
chain in each of the 32 resident chain slots, six times each, while a
one-record chain is retired one to six cycles earlier, and checks that the
next pressure flush follows 5 or 6 cycles after the one before. These
checks were added for two survivors of the top's mutant draws (section
6.2).

``line65`` misses the bar of 1.69 reader words per busy cycle that it
sets on seeds 3, 5, 7 and 8 (1.674 to 1.688) and passes on seeds 1, 2, 4
and 6 (1.729 to 1.835). ``make unit-page-store`` runs seed 1 only. Its
cause on the shared-page store was not traced.

``line_rate_16k`` fails on the store of 632a9de, which has the old ports.
The same stimulus in that commit's testbench, run outside the
repository, dropped 148 frames in each of the three rounds and 664 in
all on seed 1, and 665 on seed 2. Three copies of the new RTL with one
change each show that the checks can fail. With the reader dropping its
hold on a page that a frame leaves at pair 30 instead of 31, one read
early (a frame that ends at pair 31 then drops twice), 19 of the 24 runs
fail on seed 1. In 14 of them the bench reports the early page first (for
example 25 pages free while the model holds 8 in ``line1514``), and
``page_return`` fails on the bench alone, with 30 pages free while the
model holds 3. The other 5 stop first on the pool's assertion of a hold
count below zero. The five runs whose frames never cross a page pass. With the second datagram of a cycle linked
behind the head of the first instead of its tail, ``queue_order`` and
``merge`` fail, and ``single`` and ``returning``, which push only frames
alone, pass. With the record reserve at three instead of four, ``records``
fails on the start check (a start accepted at four free records with one
frame in flight), and ``stall`` passes, since none of its starts meets
that boundary.

The record test is registered on the RTL of 7815eeb, and the page holds
and drops of the ports reach the pool a cycle late. The bench of 2ffbb61
fails ``stall``, ``desc_order``, ``records`` and ``refill_stress`` on that
RTL, because it judged starts on the same cycle's counts plus four. With
the start model above, the 23 runs other than ``line65`` pass on seeds 1
to 4 (92 of 92). ``line65`` passes on seeds 1, 2 and 4 (1.729, 1.749 and
1.784 words per busy cycle) and misses on seed 3 (1.688). On seed 1 the
bound on the free pages was met with no page to spare in all but 186 of
182,826 cycles. The slack now also shows for one cycle each in
``line_rate_16k``, ``page_return`` and ``reserve``, where a page is
returned a cycle after the model lets it go. The bound is one-sided, so
a page returned more than a cycle late would be found only once the
store is idle.

Two copies of the RTL of 7815eeb with one change each show that the
record checks can fail on seed 1. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Change
     - Runs failing
     - First error
   * - Record test at eight above the frames in flight instead of nine
     - ``stall``, ``desc_order``, ``records``, ``refill_stress``
     - ``records``: port 2 accepted at 9 free records with 1 in flight,
       and three refusals expected where two were counted
   * - Record test from the same cycle's counts, not registered
     - ``stall``, ``desc_order``, ``refill_stress``
     - ``stall``: a start accepted at 8 free records with none in flight

``records`` passes on the second copy because its counts hold still for
several cycles around each start, so only the random runs tell the
registered test from the unregistered one.

The unit testbench of the header pipeline (``tests/unit/header_pipeline.mk``)
keeps a reference of the merge state, the tag write buffer and the chain
slots, and decides every descriptor again as it passes S3. It stands in
for the page store. Records are handed out lowest first, a walker takes
one queued record a cycle and follows the links that the pipeline wrote,
and ``patch_room`` is driven from a model of the 16-entry patch queue.
The free pages are a level set by each run. In every run it checks each
queue push against the reference (head, tail, merged, and the header
fields of a merged chain), ``flush_records`` one cycle after the
operation leaves S5 (it is zero in every other cycle), the slots held, and
that no stage holds an operation. At the end every record must be back
and the records reported must equal the frames taken. The runs are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Stimulus
     - Checks
   * - ``distance``, ``gap``, ``nonmerge``, ``size``
     - One flow at distances of 1 to 5 descriptors, sequence gaps, non-TCP
       and non-mergeable frames, the 16 KB flush with frames up to 4,000
       bytes
     - Forwarding and every flush cause against the reference
   * - ``newflows``, ``collide``, ``allnew``
     - Runs of new flows against a full tag buffer, 128 pairs of flows on
       one index, a new flow every cycle
     - Installs only with tag and slot room, conflicts sent alone, S1
       never held
   * - ``long``
     - A chain of 80 frames, then one of 130 frames every other cycle
     - Merged datagram of 80 frames, and record pressure cutting the
       second at 90 to 100
   * - ``slots``
     - 32 flows resident, a 33rd and 34th flow, a gap restart with free
       slots and with every slot held, a retire
     - New flows sent frame by frame while every slot is held, a restart
       keeps its slot, the 33rd flow installed once a slot is free
   * - ``pressure``, ``pressure_clear``
     - Four chains of 1 to 5 records at 161 and 160 free records and at
       17 and 16 free pages, and the trials above
     - The chain with most records flushed first, one pressure flush at a
       time, 5 or 6 cycles apart
   * - ``install``
     - Decisions at 163 free records with 1 and 2 returning, 18 and 19
       free pages, pressure at 160 free with 10 returning
     - The install limits and the pressure threshold at their exact
       values
   * - ``patch``
     - Chains flushed with ``patch_room`` held low, then 18 merged chains
       with the walker held
     - Chains pushed unmerged without patch room and walked frame by
       frame, no push into a full patch queue
   * - ``timeout``, ``backlog``, ``random``
     - Timeouts of 1 and 3 units, the walker held for 300 to 600 cycles,
       and a mix of everything with short pages and low patch room
     - As above, with at least 128 records held back in ``backlog``

Every run passes on seeds 1 to 6 at the merge of the receive store RTL
(70789fb). Each run also fails on at least one copy of that RTL with one
change, made outside the repository: the restart given a free slot
(``slots``), ``patch_room`` ignored (``patch``, ``backlog``, ``random``),
one record less in ``flush_records`` (``long``, ``install``), the slot room
ignored (``allnew``, ``slots``), the smallest chain taken by pressure
(``pressure``, ``pressure_clear``), a chain cut at 24 frames (``long``),
pressure below 160 free records instead of at it (``pressure``,
``install``) and below 16 free pages (``pressure``), installs at 164 (``install``), no gap restart (``gap``,
``distance``), no non-mergeable retire (``nonmerge``), no size limit
(``size``), a timeout of four epochs (``timeout``), the tag room ignored
(``newflows``), a resident of another flow replaced (``collide``) and no
forwarding from S4 (``distance``).

``flush_records`` leaves from a register on the RTL of 7815eeb, one cycle
after S5. On that RTL every run passes on seeds 1 to 4 (64 of 64), with
the seed given as ``+verilator+seed+N``. ``make unit-header-pipeline``
runs the default seed only. On a copy that reports ``flush_records`` from
S5 again, one cycle early, all 16 runs fail on seed 1 on the
``flush_records`` check, and eight of them (``distance``, ``newflows``,
``collide``, ``allnew``, ``nonmerge``, ``slots``, ``backlog``, ``random``)
also on the install check of a new flow, which reads the count of the
same operation.

The findings of the design review are covered as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Finding
     - Run
     - Case
   * - O1, B4
     - ``review_pipeline``
     - Same flow 1 to 5 cycles apart through the port round robin
   * - O2, B1
     - ``workload``, ``min_frames``
     - Line rate at 1514 and at 65 to 72 bytes
   * - O4
     - ``errors``
     - Timestamps and none on one port
   * - O5
     - ``review_lanes``
     - Skews of 0 to 3 words, receive reset released in mid-frame
   * - L2
     - ``min_frames``
     - ``m_axis`` held for 1 us at minimum frames
   * - L3, B2
     - ``review_pipeline``
     - Colliding index pairs at minimum frames
   * - L4
     - ``reset_apb``, ``reset_each``, ``reset_min``
     - Resets at each cycle of an APB write
   * - L5
     - ``errors``
     - One-byte last segment, non-TCP just under and over the MTU
   * - B7
     - ``workload``, ``review_merge``
     - Frames per datagram, one flow to the 16 KB flush
   * - B8
     - ``review_flows``
     - 300 flows at minimum frames
   * - B9
     - ``review_pipeline``
     - Four new flows in a row, then hits
   * - B10
     - ``review_merge``
     - Segments of every length modulo 32 bytes

3.1 Timeout check
-----------------

The ``errors`` run sends one 120-byte FIN frame of a new flow on port 1,
which leaves at once, and takes the time from the end of the frame on the
lanes to the end of its datagram on ``m_axis`` as the path latency. It then
sends one mergeable frame of another new flow and nothing else. That
datagram must leave no earlier than 7/8 of ``FLOW_TIMEOUT`` x 1,024 cycles
after the frame, and no later than 8/8 of it plus 64 cycles, the path
latency and 32 cycles. ``FLUSH_TIMEOUT`` must rise by exactly one. This is
done at ``FLOW_TIMEOUT`` 2 and then 1, each written one epoch of the old
setting before the frame so that the new setting is in force.

A timeout must also act while ``m_axis_tready`` is held low. At
``FLOW_TIMEOUT`` 1 and with ``m_axis_tready`` low, one 120-byte frame of a
new flow is sent on port 0 and one of another new flow on port 1, followed
by twelve 1,500-byte UDP datagrams on ports 2 and 3 that fill every queue
toward ``m_axis``. The second flow gets its next frame 302 cycles after the
first, which must be merged. About 1,140 cycles after the first flow's
frame, past the bound of both flows, ``FLUSH_TIMEOUT`` must have risen by
two. The first flow's next frame then ends 1,230 cycles after its first,
followed by a FIN, and ``m_axis_tready`` is released. The first flow must
leave as two datagrams and a FIN, and the second as one merged datagram,
both compared in order with the coalescing model. Twelve datagrams and the
three frames held take 15 pages, the most that keeps page pressure off
until the late frame arrives. The late frame may still leave on page
pressure rather than on its FIN, with the same datagrams.

On the RTL of 8bde512 this case fails. ``FLUSH_TIMEOUT`` has not moved
before the release, and the first flow's FIN is dropped and counted in
``RX_NO_PAGE``, because it ends while the late frame's descriptor waits
for the stopped pipeline. With eleven queued datagrams one timeout is
counted and the case still fails, and with eight or ten it
passes there, so by these runs the egress side holds five such datagrams
beyond the flush queue. On the flush-queue change the case passes on
seeds 1 to 5.

3.2 Frame sizes at line rate
----------------------------

Four runs send frames of several sizes at the least gap on all ports, with
``m_axis`` always ready and no reset after start-up. Every frame must
reach ``m_axis``, in order within its flow, and ``RX_NO_PAGE`` must not
rise. The stimulus of each is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Stimulus
   * - ``line_rate_mix``
     - One in-sequence TCP flow a port, 800 frames a port, each of 60
       bytes or with a probability of 2% (``+mix_percent``) of 100 to
       1,514 bytes, then a FIN frame per flow
   * - ``line_rate_jumbo``
     - On port 0, 66 frames of 1,514 bytes (``+jumbo_frames``) of one
       flow, which the top merges into 16 KB datagrams of 11 frames that
       each hold the egress reader for 256 cycles. On ports 1 to 3, 60-byte
       frames of one flow a port for as long as port 0 sends (1,268 frames
       a port). Then a FIN frame per flow
   * - ``line_rate_mix_flows``
     - The traffic of ``line_rate_mix`` with eight flows a port, the flow
       drawn for every frame, then eight FIN frames a port 20 columns
       apart. The name ``line_rate_flows`` belongs to the part of
       ``lossless`` with 16 flows of minimum frames
   * - ``line_rate_jumbo_own``
     - The frames of port 0 in ``line_rate_jumbo``, beside 60-byte UDP
       frames (18 payload bytes) on ports 1 to 3 for as long as port 0
       sends (1,268 frames a port), then a FIN frame on port 0. UDP
       frames are never resident, so the flow of port 0 is the only chain
       that pressure can flush

Beyond the scoreboard, each of the four checks the receive statistics
over the run:

- ``RX_FRAMES``, ``RX_ERRORS`` and ``RX_CSUM_ERRORS`` exact, ``RX_NO_PAGE``
  unchanged, ``M_DATAGRAMS`` and ``M_FRAMES`` against ``m_axis``, and
  ``PAGES_FREE`` at 32 once drained.
- ``FLUSH_GAP`` unchanged, because every flow arrives in sequence on one
  port, and ``FLUSH_NONMERGE`` raised by no more than the FIN frames.
- The flushes of all causes together at least the merged datagrams and at
  most the datagrams less the FIN frames, because a FIN frame leaves as a
  datagram of its own.
- ``FLUSH_SIZE`` raised by no more than the merged datagrams of equal
  frame payloads that one more such frame would take over 16 KB.
- In ``line_rate_jumbo`` and ``line_rate_jumbo_own`` only, at least one
  flush at 16 KB. Without it the reader never held a 16 KB datagram and
  the run would prove nothing.
- In ``line_rate_jumbo_own`` only, the order of the port 0 flow across its
  datagrams (the check of ``line_rate_shared``), and a longest datagram on
  ``m_axis`` of at least 16,060 bytes, the payload of 11 frames of 1,460
  bytes. No datagram of fewer frames reaches that size. The run prints
  that datagram's bytes and its cycles from first to last beat.

While the burst runs, ``PAGES_FREE`` and the four ``RX_NO_PAGE`` counters
are polled over APB. The run prints the lowest ``PAGES_FREE`` read and
the time of the first ``RX_NO_PAGE`` rise read, measured from the start of
the burst and late by up to one poll of five reads.

On the RTL of 632a9de, where each frame held a 2 KB page, all three fail.
Each was run alone on seeds 1 to 3, with the results below. Frames lost
are those of ports 0 to 3, and each equals the rise of that port's
``RX_NO_PAGE``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 34 16 20

   * - Run
     - Seed
     - Frames lost on ports 0 to 3
     - Least ``PAGES_FREE``
     - First loss read
   * - ``line_rate_mix``
     - 1
     - 46, 48, 45, 46 of 801
     - 5
     - 400 ns
   * - ``line_rate_mix``
     - 2
     - 46, 49, 52, 46 of 801
     - 6
     - 560 ns
   * - ``line_rate_mix``
     - 3
     - 46, 48, 47, 46 of 801
     - 5
     - 560 ns
   * - ``line_rate_jumbo``
     - 1
     - 2 of 67, 55, 55, 61 of 1,269
     - 4
     - 640 ns
   * - ``line_rate_jumbo``
     - 2
     - 1 of 67, 59, 71, 68 of 1,269
     - 5
     - 240 ns
   * - ``line_rate_jumbo``
     - 3
     - 1 of 67, 62, 48, 55 of 1,269
     - 5
     - 640 ns
   * - ``line_rate_mix_flows``
     - 1
     - 43, 40, 41, 42 of 808
     - 7
     - 240 ns
   * - ``line_rate_mix_flows``
     - 2
     - 47, 45, 46, 44 of 808
     - 4
     - 320 ns
   * - ``line_rate_mix_flows``
     - 3
     - 40, 40, 42, 41 of 808
     - 6
     - 560 ns

Every one of these runs also fails the flush check, since ``FLUSH_GAP``
rises by 7 to 20 where lost frames leave holes in their flows. No
``line_rate_jumbo`` run merges a 16 KB datagram, because pressure flushes
(979 to 999 a run) take the port 0 flow first. The bench without the poll
and the five extra counter reads at the start lost 54, 47, 51 and 49
frames in ``line_rate_mix`` on seed 1. The cause of that difference was
not isolated. The runs took 2.1 to 4.1 s of processor time each, on a
machine shared with other simulations.

On the receive store of 70789fb, merged at 270fd93, the three runs lose
no frame. Each was run alone on seeds 1 to 6 with the program that
``signoff run signoff/ipoib_bridge.toml --only design,bench`` built, with
the results below. ``RX_NO_PAGE`` stays at 0 on every port, and no loss
was read during any burst.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 16 16 16

   * - Run
     - Verdict
     - Least ``PAGES_FREE``
     - Pressure flushes
     - Flushes at 16 KB
     - Processor time
   * - ``line_rate_mix``
     - 6 of 6 pass
     - 20 to 23
     - 253 to 390
     - 0
     - 1.6 to 1.8 s
   * - ``line_rate_jumbo``
     - 0 of 6 pass
     - 18 to 20
     - 270 to 398
     - 0
     - 2.2 to 2.4 s
   * - ``line_rate_mix_flows``
     - 6 of 6 pass
     - 14 to 19
     - 454 to 598
     - 0
     - 1.5 to 1.9 s

``line_rate_mix`` and ``line_rate_mix_flows`` are now parts of
``lossless``. ``line_rate_jumbo`` delivers every frame on every seed but
fails its one remaining check, because the flow of port 0 is never
flushed at 16 KB and no datagram of it reaches the size limit. Pressure
flushes the flow first, while ``PAGES_FREE`` reads down to 18. The
run therefore does not show the store keeping every frame behind a 16 KB
datagram at the reader, which is the case that sets the record count in
the specification (section 2.3), and it stays a listed miss run by
``make bench-misses``.

``make bench BENCH_DIR=build/bench_final`` at aa6b0ea passes 11 of the 12
runs, ``lossless`` with both new parts in 29.6 s, and fails ``min_frames``
on 12 checks of its release-pair part, where ``PAGES_FREE`` reads 19 or 20
with ``m_axis`` held against the 6 or 7 expected and no start is refused.
The twelve runs took 51.9 s together there, and 56 s of processor time in
the bench check of ``signoff run --only design,bench``, over the 40 s that
the command aims at for gate simulation and mutants. ``make bench-misses``
fails ``line_rate_jumbo`` on seed 1 as above, in 3.4 s.

The pressure flushes of ``line_rate_jumbo`` were traced on seeds 1 to 3
with a probe kept outside the repository. It was compiled into a copy of
the bench and read, at every pressure flush taken, the free records and
pages of the page store in the cycle before (the inputs of
``store_low_q``), ``records_returning``, and every chain of the flow
table with its record count. Every pressure flush was caused by the
records. The free pages never fell to 16 at a flush, so the page
threshold played no part. The records are held mostly by datagrams of
ports 1 to 3 waiting for the walker, with ``records_returning`` at 52 to
170 when the port 0 flow was flushed. While free and returning records
together stay at 164 or below, a frame of a flow that is not resident is
sent as its own datagram, so the flows of ports 1 to 3 are installed
again only in short stretches and their chains mostly hold one or two
records (up to 37). The port 0 flow then often holds the most records and
is flushed long before its 11th frame. The figures are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 18 38

   * - Seed
     - Pressure flushes, by records and by pages
     - Free records and pages at a flush
     - Flushes of the port 0 flow
     - Port 0 chain sizes at those flushes (records, count)
   * - 1
     - 340 and 0
     - 66 to 160, 17 to 26
     - 23
     - 1 (10), 2 (5), 3 (4), 4 (2), 7 (1), 10 (1)
   * - 2
     - 399 and 0
     - 78 to 160, 18 to 24
     - 26
     - 1 (15), 2 (6), 3 (1), 5 (1), 6 (2), 10 (1)
   * - 3
     - 364 and 0
     - 71 to 160, 18 to 25
     - 23
     - 1 (9), 2 (6), 3 (2), 4 (3), 6 (1), 7 (1), 10 (1)

The largest port 0 chain reached 10 records on each seed, one frame short
of the 16 KB flush. On seed 1 it was then the only resident chain, with
160 free records and 17 free pages. ``line_rate_jumbo`` keeps its check
and stays a listed miss, because its traffic cannot hold the reader behind
a 16 KB datagram on this store.

``line_rate_jumbo_own`` sends the same port 0 frames beside UDP frames,
which never become resident. It was run alone on seeds 1 to 6, with the
probe compiled in, and passes on every seed with the figures below.
``RX_NO_PAGE`` stays at 0 on every port, and the largest order inversion
of the port 0 flow is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 16 18 30

   * - Seed
     - ``FLUSH_SIZE``
     - 16 KB datagrams
     - Pressure flushes, by records and by pages
     - Least ``PAGES_FREE`` read
     - Longest datagram on ``m_axis``
   * - 1
     - 3
     - 4
     - 16 and 2
     - 18
     - 16,104 bytes in 321 cycles
   * - 2
     - 2
     - 4
     - 19 and 2
     - 19
     - 16,104 bytes in 326 cycles
   * - 3
     - 1
     - 4
     - 20 and 2
     - 19
     - 16,104 bytes in 314 cycles
   * - 4
     - 2
     - 3
     - 20 and 1
     - 20
     - 16,104 bytes in 327 cycles
   * - 5
     - 3
     - 4
     - 17 and 2
     - 18
     - 16,104 bytes in 314 cycles
   * - 6
     - 4
     - 4
     - 17 and 1
     - 18
     - 16,104 bytes in 332 cycles

Every pressure flush in this run takes the port 0 flow, and 15 to 18 of
them per run find a chain of one record. A datagram counted at 16 KB by
the scoreboard but not by ``FLUSH_SIZE`` is a chain of 11 frames that
pressure flushed before the 12th frame arrived. The reader takes 314 to
332 cycles for a 16 KB datagram, not the 252 beats that it holds, since
urgent write queues win its banks. With ``+jumbo_frames=10`` no datagram
reaches 16 KB, and the run fails both on ``FLUSH_SIZE`` and on its longest
datagram (14,644 bytes), which shows that those checks can fail.

On the RTL of 632a9de the same testbench, built without the probe, fails
``line_rate_jumbo_own`` on seeds 1 to 3. No 16 KB datagram is formed
there, the longest datagram is 8,804 bytes, and frames are lost to
``RX_NO_PAGE`` from 960 ns into the burst, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Seed
     - Frames lost on ports 0 to 3
     - Least ``PAGES_FREE``
     - ``FLUSH_SIZE``
   * - 1
     - 8 of 67, 140, 140, 145 of 1,268
     - 5
     - 0
   * - 2
     - 10 of 67, 146, 151, 151 of 1,268
     - 5
     - 0
   * - 3
     - 7 of 67, 150, 140, 145 of 1,268
     - 4
     - 0

``line_rate_jumbo_own`` is a part of ``lossless``. ``make bench`` with
the probe build passes 11 of the 12 runs. ``lossless`` passes in 34.8 s,
with 161 us simulated, and ``line_rate_jumbo_own`` there forms three 16 KB
datagrams. ``min_frames`` fails on the same 12 release-pair checks as at
aa6b0ea. The twelve runs took about 60 s together, further over the 40 s
that the sign-off command aims at. The bench without the probe was not
built on this RTL, and the sign-off bench check was not run.

4 Throughput figure
===================

The ``workload`` run measures a window of 3,000 ns that starts 800 ns
after the traffic. For the transmit direction every frame byte decoded on a
port's lanes in the window counts. For the receive direction the bytes of
each frame delivered on ``m_axis`` count, spread over the frame's time on
the lanes (gap included), so a dropped frame moves nothing. The figure is
the lowest of the eight rates in bytes per ns times 8, and the run fails
below the specification's limit of 96. Line rate for 1514-byte frames is
98.57, because each takes 96 columns of 1.28 ns.

5 Four-state reset simulation
=============================

``tests/reset_x/reset_x_tb.sv`` holds the top in Icarus Verilog with four
states and every register starting unknown. All inputs are held at known
values, with idle words on the receive lanes, ``m_axis_tready`` high and
the APB idle. Every reset is asserted from time zero for its minimum
length (5.12 ns for the lane resets, 40 ns for ``core_rst_n`` and
``presetn``) with every clock running. From the last release the outputs
are sampled on both edges of ``core_clk`` for 300 ``pclk`` cycles, after
which ``ID`` and the four ``STATUS`` registers are read. The groups checked
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Group
     - Signals
   * - Streams
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, each alone
   * - APB
     - ``pready`` and ``pslverr``, and ``prdata``
   * - Transmit lane control, per port
     - ``p<P>_tx_fclk_<L>`` and ``p<P>_tx_data_<L>[35:32]``
   * - Transmit lane words, per port
     - ``p<P>_tx_data_<L>`` whole, which carry idles
   * - Partition core side, per port
     - ``rxs_valid``, ``rxs_first``, ``rxs_last``, ``rxs_err``,
       ``txs_ready`` and the five ``stat_*`` outputs of ``u_port<P>``

A group passes when no sample holds X or Z. The register reads must return
the ``ID`` value and known ``STATUS`` values without ``pslverr``. The run
prints one line per group and ``N passed, N failed``, and exits non-zero
on a miss.

Icarus 13 does not take every construct of the RTL. The script
``tests/reset_x/icarus_copy.py`` writes rewritten copies of the files
concerned into the build folder, each rewrite meant to keep the meaning of
the RTL. The rewrites are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Construct
     - Icarus 13
     - Rewrite
   * - Part-select of a packed-struct member that is itself a struct
       (``s5_flow.state[127:64]`` in ``header_pipeline.sv``)
     - Reads the low bits of the member, so two merge-state macros would be
       written with the wrong half
     - The member is read through a plain vector
   * - Named assignment pattern of a packed struct (``hp_flush_queue.sv``)
     - Syntax error
     - Positional concatenation, once the names are checked to be the
       struct's fields in order
   * - Struct member indexed by a loop variable (``pushed.options[k]`` and
       ``capture_fields.options[k]`` in ``egress_checksum.sv``)
     - Error, then an internal assertion
     - The one-statement loop is unrolled
   * - Field of an element of an unpacked array of packed structs
       (``entry[0].merged`` in ``hp_flush_queue.sv``, ``leaf[e].pages`` in
       ``hp_flow_table.sv``)
     - Internal assertion
     - Bit range of the element, taken from the struct's field widths

A rewrite that picked a wrong range of another width would show as a width
warning, so the make target lints the rewritten set with Verilator and
stops on any width warning or error. A wrong range of the same width would
pass that lint. Icarus also warns that the ``always_comb`` blocks of
``rx_deskew.sv`` and ``tx_insert.sv`` that index arrays by a constant are
sensitive to the whole array, which changes no value.

``make reset-x-fault`` builds a copy of ``apb_regs.sv`` in which
``pslverr`` has lost its reset value, and passes only when the run on that
copy reports the APB group unknown, which shows that the check can fail.

6 Coverage and mutants
======================

Coverage and mutants are judged by the signoff ``coverage`` and
``mutants`` checks at both levels, with the twelve runs. Both require every
run to pass with no mutant on. The partition level runs the same bench and
counts only the RTL of ``eth_port`` as seen through ``dut.u_port0``.

6.1 Coverage
------------

The figures below come from ``signoff run --only
design,bench,mutants,coverage -j 3`` at each level, the two side by side
with the top's sign-off run, at commit 3df6255 with the twelve runs. The bar is 90% of lines and of
branches.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Level
     - Lines
     - Branches
     - Step time
   * - ``ipoib_bridge``
     - 99.72% (2818 of 2826)
     - 99.36% (1095 of 1102)
     - 598 s
   * - ``eth_port``
     - 99.74% (771 of 773)
     - 99.32% (294 of 296)
     - 495 s

No exclusion is used. The branches still missed are listed below, with the
reason where no test is planned. The reasons come from reading the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Branch
     - Reason
   * - ``cdc_handshake.sv:93`` (``dst_valid`` without ``dst_ack``)
     - ``core_regs`` answers every access in the cycle it sees it
   * - ``tx_staging.sv:132`` (a header beat below the highest index seen)
     - The top sends a frame's header beats in rising index order from 0,
       while the interface allows any order
   * - ``hp_flow_table.sv:163`` (timeout request cleared by another flush)
     - Needs a flow flushed in the cycles between its timeout request and
       the pipeline taking it
   * - ``pg_write_unit.sv:177`` (second page lost)
     - The reserve keeps a second page for every frame in flight
       (specification section 2.3); the former unit run
       ``reserve_two_page`` reached this line only on a pool without the
       two-page term
   * - ``seg_control.sv:141`` (MSS under 8)
     - ``core_regs`` already raises the MSS to 8, so this branch is dead
   * - ``seg_header.sv:64`` (carry of a checksum fold)
     - Depends on header values that no case chooses
   * - ``stat_counter.sv:36`` (carry into the upper half)
     - Needs 65,536 events of one counter

The branches at ``tx_staging.sv:132`` and at ``cdc_handshake.sv:93`` are
the partition level's two.

6.2 Mutants
-----------

The draws below come from the sign-off runs of section 6.1 (commit
3df6255). Each draw replaces mutants proved
equivalent, or set aside by rule, with the next of its pool. The run that
caught a mutant is the first run that failed in signoff's order, which
starts with the shortest.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 10 38

   * - Level
     - Draw
     - Caught
     - Bar
     - Caught by
   * - ``ipoib_bridge``
     - 30 over all modules
     - 27 (90%)
     - 26
     - ``long_headers`` 14, ``review_lanes`` 7, ``errors`` 2,
       ``review_pipeline``, ``min_frames``, ``review_merge`` and
       ``reset_each`` 1 each
   * - ``ipoib_bridge``
     - 20 in control logic
     - 17 (85%)
     - 14
     - ``long_headers`` 14, ``errors`` 2, ``review_lanes`` 1
   * - ``eth_port``
     - 30 over all modules
     - 30 (100%)
     - 26
     - ``long_headers`` 18, ``review_lanes`` 5, ``errors`` 3,
       ``review_merge`` 2, ``reset_each`` 2
   * - ``eth_port``
     - 20 in control logic
     - 19 (95%)
     - 14
     - ``long_headers`` 12, ``review_lanes`` 3, four others 1 each

The top level took 1,462 s (24 min) and the partition 740 s (12 min) of
wall time. On the RTL of 73255dd (sign-off ``--only lock,design,bench,mutants,coverage``
at a746327) the top's draws caught 27 of 30 and 17 of 20 again, with the same six
survivors, in 1,260 s, and on the RTL of the R23 change (524d56a, sign-off at 157be06) the
same again in 1,397 s; the partition's sign-off at 23efe4d caught 30 of 30 and 19 of 20.
On the receive store with shared pages and frame records (sign-off ``--only
lock,design,bench,mutants`` at 15840f9, 1,309 s) the top's draws caught 27 of 30 and 18 of
20. Two survivors are new with that store and have no better test yet:
``pg_frame_table.sv:70`` (line 71 before 1ff80a1), bit 3 of the payload offset written into a record stuck at 1, and
``hp_flow_table.sv:196``, bit 1 of the slot that the timeout walker looks at stuck at 1 in
its test for a slot replaced meanwhile. The others are ``cdc_handshake.sv:52``,
``rx_parser.sv:354`` and ``pg_bank_arbiter.sv:83``. On the mended prefetch allocator
(abb0c08; sign-off ``--only lock,design,bench,mutants,coverage`` at d8ae13f on three
threads, 3,273 s for the mutants) the draws caught 27 of 30 and 18 of 20 with the same five
survivors, and so they did on the walker's merged-head register (1ff80a1, sign-off at that
commit on four threads, 2,844 s). The top's ``pg_page_pool.sv:153`` of 8454ca1 (bit 1 of the
pages freed in a cycle left out of the start rule, which is line 210 of
the current file) survived the bench of that commit, since
``lossless`` never meets the reserve in the cycle after a two-page free.
``min_frames`` then gained release pairs: 24 pages held with ``m_axis``
low, one frame of one page or of two pages that the reader frees in one
read, then minimum frames on four ports a column apart with ``m_axis`` let
go 0 to 3 cycles later, where both trials must refuse the same starts. The
mutant fails it on seeds 1 to 9 (refused 2/2/1/1 against 2/2/2/2 at delay
0), by runs of the bench on a copy of the RTL with that one change.

The release pairs were rewritten for the shared pages of 70789fb, where a
page holds many frames and returns only when all of them are read and its
port has moved on. No register shows where a port writes next, so the
run first finds it for each port from ``PAGES_FREE`` with ``m_axis`` held,
with five frames whose lengths halve the range each time. Each trial then
fills every port's page and holds ``m_axis`` behind a frame on port 0 of
one page or of two. Whole-page frames follow until 7 pages are free, one
less than the reserve of 8, and the last of them is judged alone with 8
free. The trial requires exactly those frames to be accepted, two later
starts to be refused, and ``PAGES_FREE`` to read 31 or 30 after the held
frame and 7 after the fill. Each port's last fill frame ends half way
into its page, so the minimum frames of the stream need no page. They are
refused until the reader leaves pair 31 of the held frame. That returns
its first page in the same cycle after the one-page and the two-page
frame, because no frame is written before then. Both trials must refuse
the same starts, and a port's refused frames must come before its
accepted ones. With ``start_allowed`` of ``pg_page_pool.sv`` changed from
``>=`` to ``>`` in a copy of the RTL outside the repository, ``min_frames``
on seed 1 fails with 41 problems. It accepts 23 of 24 fill frames, reads
``PAGES_FREE`` as 8 against 7, and refuses 2/2/2/2 starts after one page
against 6/6/6/6 after two at delay 0. With ``pages_free`` of the same file
left without the ports' empty pages, ``release_pairs`` on seed 1 fails 14
checks, among them ``PAGES_FREE`` after the first frame of the search (27
against 26) and after the held frame (28 against 31). The pairs cannot see
a fault that moves both reads alike, such as a returned page counted one
cycle early, and no such mutant was run.

A first draw of the top level on the same RTL (``build/verif/mutants_top``)
caught 25 of 30. Its survivor ``seg_control.sv:139``, bit 7 of ``MTU``
less 40 held at 0 in the comparison with the MSS of port 2, shows only
when the MSS lies less than 128 bytes under ``MTU`` less 40, which no case
had. The ``errors`` run now writes an MSS of 1,400 under an MTU of 1,500 on
every port, and an MSS of 1,461 on port 3, each followed by a 3,000-byte
datagram. It catches the mutant with three wrong segments on port 2 (1,514
bytes where 1,454 are expected) and ``TX_FRAMES`` at 12 against 9.

The survivors of the top's draws are listed below with the partition's.
Unit tests catch the first two, by runs of ``make unit-page-store`` and
``make unit-header-pipeline`` on copies of the RTL of 73255dd with one
mutant each. The top-level bench cannot see them, since a sign-off bench
works only through the ports, so they stay survivors of the sign-off draw.
The reasons given for the others come from reading the RTL and are not
proved.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Outcome
   * - ``pg_bank_arbiter.sv:83``, bank pairs of port 3 always taken to
       conflict
     - Caught by the page store unit testbench, which compares the
       arbiter's pops in every cycle with the rule of specification
       section 2.2: a head is popped unless a granted read holds its bank,
       or an urgent head or an earlier port in the rotating order claims
       its write bus. With port 3 yielding to every other writer, or only
       to port 0, 1 or 2, 19, 18, 19 and 19 of the 20 runs fail at seed 1.
       At the top the held words are only written later.
   * - ``hp_flow_table.sv:297``, the page compared when a chain is cleared
       from the page-pressure mark (two mutants, one in each draw)
     - Caught by the header pipeline unit run ``pressure_clear``. A chain
       cleared one or two cycles after a pressure flush is taken returns
       the flushed chain to the search for the largest, so the next
       pressure flush comes 8 cycles after the one before instead of 5 or
       6. The run places the victim at each of the 32 head pages. Copies
       with the compare held at 1 for entries 0, 13 and 31, and with bit 2
       inverted for entries 4 and 22, each fail in the two trials that
       clear in those cycles. At the top only the cycle of the next
       pressure flush moves, which changes at most where merged datagrams
       are cut.
   * - ``pg_frame_table.sv:53``, bit 3 of the stored payload offset held
       at 1
     - Equivalent at the ports. Only merged datagrams read the stored
       offset, and a chain holds only mergeable frames, whose IP header
       of 20 bytes and TCP data offset of 5 or 8 (interface section 3.4)
       give an offset of 46 or 58, both with bit 3 set.
   * - ``cdc_handshake.sv:52``, ``held_data[41]`` (``paddr[11]``) cleared
       one ``pclk`` cycle after a request
     - Equivalent at the ports with the clocks of the interface document.
       The core reads the request fields only in the cycle of ``reg_ack``,
       at most four ``core_clk`` edges after the ``pclk`` edge that raises
       the request (two synchronizer stages, the cycle of ``reg_valid``
       and one cycle deferred by a counter carry), so within 4 ns of the
       10 ns before the bit is cleared.
   * - ``rx_parser.sv:354``, ``f_valid`` without reset
     - Equivalent at the ports. The register then follows ``a_valid``,
       which the reset clears, so it is 0 from the first ``core_clk`` edge
       of a reset, and the parser's reset lasts at least two edges. Before
       that edge it can load only data registers, which the top reads with
       ``rxs_valid`` or with ``rxs_last`` of a later frame, after that
       frame has written every field that the top uses.
   * - ``rx_parser.sv:459`` (partition), descriptor fields loaded in
       every cycle
     - The fields change only between last beats, where the interface
       document leaves them free and the top does not read them

A fault outside the sign-off draws, ``pg_page_pool.sv`` line 232 with the
assignment of ``above_first`` removed, leaves the second to fourth picks of
the prefetch allocator without a page, so the pool refills one empty
prefetch register a cycle where the rule of specification section 2.3 asks
for more. The page store's unit bench sees it on its refill check (section
3), and CI runs that bench in the step ``unit``. The step
``page_store_fault`` (``make unit-page-store-fault``) builds the bench on a
copy with the fault and requires ``refill_stress`` to fail on that check.
It runs with the assertions off, because the pool's assertion on an empty
register of a frame in progress would stop the run first. With the bench
of cba1582 on that copy, 22 of the 25 runs fail on seed 1 with the
assertions off, all on the refill check alone (55 errors in
``refill_stress``, the first an empty register of port 0 in cycle 18 with
27 pages in the bitmap). With the assertions on, the same 22 stop on that
assertion. ``merge_large``, ``page_return`` and ``records`` pass.

At the ports of the store the change moved only timing in the runs made.
A port takes its next page at least 64 words after its last take, so a
register refilled up to three cycles late is not yet needed. What changes
is which page each port gets, and with it the bank of each word and the
cycles of the reader: on seed 1, ``line65`` read 1.691 words per busy
cycle against 1.729, and ``refill_stress`` refused 744 starts with
``m_axis`` held against 745. No run on the copy lost a crossing or refused
a start for want of a prefetched page. By reasoning, not by a run, the copy
cannot lose a crossing, because it still serves the ports inside a frame
first, so each of their registers is refilled at most three cycles late.
The top-level bench bounds no reader rate, and it was not run on the copy.

7 Running
=========

``make bench`` builds the bench with Verilator under ``build/bench/``,
runs every plusargs entry of ``designs/ipoib_bridge.json`` (or the twelve
runs above when that file is absent) and prints a line per run and
``N passed, N failed``. ``BENCH_SEED=+seed=N`` changes the seed,
``BENCH_EXTRA_RUNS`` adds runs, and ``+trace_tx`` prints every transmitted
frame. The kit cells that the RTL wrappers instantiate are replaced by
plain models written into ``build/bench/`` for this build only.

``make reset-x`` runs the four-state simulation under ``build/reset_x/``
(``RESET_X_DIR`` moves it) and ``make reset-x-fault`` its fault run.

``make unit`` runs the unit benches of the shared modules, of the receive
and transmit paths, of the segmentation path and of the page store
(``make unit-page-store``), and CI runs it as the step ``unit``. ``make
unit-page-store-fault`` is the page store bench's fault run of section
6.2, the CI step ``page_store_fault``. The header pipeline's unit bench
(``make unit-header-pipeline``) is in neither ``make unit`` nor CI, so a
fault that only it catches passes CI.

``scripts/ci_checks.sh`` runs the coverage check of both levels as the
steps ``coverage_port`` and ``coverage_top``.

8 Limits
========

The following are not checked by this testbench:

- The lane FIFO at depths 6 and 12 (review finding L6), because the bench
  never overrides a parameter.
- The partition's ``rxs`` descriptor fields between last beats. The top
  reads them only with ``rxs_last``, and the bench sees the partition only
  through the top's ports.
- The flush counters outside ``review_merge`` and the timeout check, and
  the receive counters in the reset runs. There ``RX_NO_PAGE`` is only held
  to be at least the frames lost outside the reset windows.
- TCP datagrams with a data offset under 5, or with headers over the IP
  total length. The model sends them unchanged, but no case holds one.
- Which flow page pressure flushes. The scoreboard holds the content of
  every datagram exact, but not the choice of flow.
- APB accesses while ``presetn`` is asserted, since the master is held in
  reset with the slave.
- Data-to-clock timing of the transmit lanes. The bench checks only that
  ``tx_clk`` is low at every rising ``tx_fclk``.
- Frames of minimum-size TCP flows behind a 16 KB datagram at the reader.
  ``line_rate_jumbo`` (section 3.2), the run outside the sign-off list
  (``make bench-misses``), never forms a 16 KB datagram on this RTL,
  because record pressure flushes the port 0 flow first, and is a listed
  miss in ``signoff/pending``. ``line_rate_jumbo_own`` covers the reader
  held behind 16 KB datagrams only with frames of ports 1 to 3 that are
  never resident. On the RTL of 632a9de the page
  store unit run ``refill_stress`` refused starts with ``m_axis`` always
  ready, 45 on seed 1 and 44 to 73 on seeds 1 to 8, all at the reserve
  while up to 29 pages waited for the egress reader. On the shared pages
  it refuses none on seeds 1 to 8, and it now fails if it does.
- The margins of the page store at line rate. ``lossless`` fails only
  when a frame is lost, and no assertion bounds how close the reserve or
  the descriptor take comes to a loss. Probes outside the repository, on
  seeds 1 to 64 of each part run alone, found the reserve met with no page
  to spare in 3 of 64 TCP runs and at most 5 cycles from a frame's end to
  its descriptor take, against 6.4 cycles for minimum frames. Nor does an
  assertion check that the egress reader reaches a frame only after its
  last word is written. The datagram scoreboard would see a stale word.
- The order of frames of one flow that end within 10 ns of each other on
  different ports, which the order check of ``line_rate_shared`` lets pass
  each other. Outside that part the scoreboard holds order only within a
  port.
- A full flush queue on the flush-queue change. Its 32 entries cannot be
  filled within the page budget of the held-``m_axis`` timeout case, so
  there the case checks the timeout behind a blocked reader only.

An APB access that starts while the crossing is still held by a core reset
just released may end with ``pslverr`` and read data 0. The bench accepts
this when the access has no effect and the next access succeeds, and
prints how often it happened.

9 Results
=========

The bench results below come from ``make bench
BENCH_DIR=build/verif/bench BENCH_JOBS=4`` with seed 1, run at commit
c7398c0. The twelve runs took 24.8 s together, and the build 16 min on a
machine shared with sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Verdict
     - Notes
   * - ``workload``
     - pass
     - ``port_gbps_min`` 98.13; receive 98.57 on every port, transmit 98.13
       to 98.18; 2.0 frames per merged datagram; no drop
   * - ``reset_each``
     - pass
     - One first APB access after ``core_rst_n`` refused with ``pslverr``
   * - ``reset_min``
     - pass
     - Two first APB accesses after ``core_rst_n`` refused with ``pslverr``
   * - ``reset_apb``
     - pass
     - A write takes 9 pclk cycles; 11 first reads after ``core_rst_n``
       refused with ``pslverr``
   * - ``min_frames``
     - pass
     - 0 of 648 frames of 65 to 72 bytes and 23 of 28 frames of 4,068 to
       4,096 bytes dropped for want of a page, all counted. Release
       pairs refused 2/2/1/1 starts at delay 0 and 2/2/2/2 at delays 1 to
       3, the same after a one-page and a two-page release. The
       specification gives no figure for how many two-page frames must be
       stored while ``m_axis`` is held
   * - ``errors``
     - pass
     - Timeout flush 1,984 cycles after the frame at ``FLOW_TIMEOUT`` 2 and
       970 at 1, against 1,792 to 2,177 and 896 to 1,153; 108 receive
       cases and 44 transmit datagrams
   * - ``review_pipeline``
     - pass
     - No drop
   * - ``review_flows``
     - pass
     - No drop
   * - ``review_lanes``
     - pass
     - One lane slip per port realigned
   * - ``review_merge``
     - pass
     - Exact datagram sequence of both flows and the flush counters
   * - ``long_headers``
     - pass
     - Five datagrams segmented, two sent unchanged, one dropped and
       counted in ``TX_MTU_DROPS`` of port 3
   * - ``lossless``
     - pass
     - Every frame delivered at line rate with no ``RX_NO_PAGE`` count:
       401 TCP frames of one flow, 1,216 of 16 flows and 2,400 UDP frames
       a port; eight transmit resets during headerless runs, with the 28
       frames sent on the lanes as expected and none lost

The three long-header cases that are sent unchanged or dropped were also
run against the bench before its model took the 80-byte rule, which
expected them segmented. That run failed with ``TX_MTU_DROPS`` of port 3 at
1 against 0, so the cases tell the two rules apart.

The receive case table was run in ``errors`` in two forms, each with seeds
1 to 4, and both passed. The form kept sends a FIN ahead of each group of
lane errors and places an error at each of frame bytes 0 to 7 of the start
column (108 frames). The earlier form (99 frames) had no FIN ahead of the
groups.

``make reset-x``, run at commit 084ae70, gives 18 passed and 0 failed, including ``m_axis_tlast``, now reset with
``m_axis_tvalid``. The fault run ``make reset-x-fault`` gives 17 passed and
1 failed, with ``pready`` and ``pslverr`` unknown in 6,130 of 7,189
samples from 40.50 ns, and so passes as a fault run.

The receive path unit run with lanes three words apart released into
back-to-back minimum frames (``+ambiguous``, depth 8) still fails. Seed 1
gives 31 mismatches (frames 10 to 40) and seed 3 gives 30, while seed 2
passes.

The figures of section 6 and this section will move with the RTL.
