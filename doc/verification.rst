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

Every reset is asserted at time zero and released after 53 ns or more, in
a random order over a few nanoseconds. The runs then send two frames on
each port, which the deskew stage may take to align because the lanes
leave reset on their own clocks (section 2.4).

2 Reference model
=================

2.1 Segmentation
----------------

The model cuts an ``s_axis`` datagram for a port exactly as the interface
specification states in its section 3.3 (Toward Ethernet). Each expected
frame is byte-exact, padding included, and the frames of one port must
appear on its lanes in order. The port's MAC addresses, MTU and MSS are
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
simulated time. The runs are listed below.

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
     - ``FIGURE port_gbps_min``, frames per merged datagram, ``RX_NO_PAGE``,
       ``M_DATAGRAMS``, ``M_FRAMES``, ``PAGES_FREE``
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
       then 65 to 72-byte frames at line rate
     - Drops equal ``RX_NO_PAGE``, receive counters, ``PAGES_FREE``
   * - ``errors``
     - Case tables of ``tests/cases``: checksum errors, lane errors,
       oversize, non-TCP and fragments, CE, options, flags, MTU and MSS
       limits, one-byte last segment; APB error cases and register limits;
       timeout flush
     - Every receive and transmit counter exact, ``FLUSH_TIMEOUT``,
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
     - One flow of 4,096-byte frames to the 16 KB flush, one flow with a
       gap, a CE frame, a PSH frame and a FIN, then merged datagrams under
       random and held ``m_axis_tready``; segments of every length modulo
       32 bytes on all ports
     - Exact datagram sequence per flow, flush counters, transmit counters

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

4 Throughput figure
===================

The ``workload`` run measures a window of 3,000 ns that starts 800 ns
after the traffic. For the transmit direction every frame byte decoded on a
port's lanes in the window counts. For the receive direction the bytes of
each frame delivered on ``m_axis`` count, spread over the frame's time on
the lanes (gap included), so a dropped frame moves nothing. The figure is
the lowest of the eight rates in bytes per ns times 8. Line rate for
1514-byte frames is 98.57, because each takes 96 columns of 1.28 ns.

5 Running
=========

``make -f tb/bench.mk bench`` builds the bench with Verilator under
``build/bench/``, runs every plusargs entry of ``designs/ipoib_bridge.json``
(or the ten runs above when that file is absent) and prints a line per run
and ``N passed, N failed``. ``BENCH_SEED=+seed=N`` changes the seed, and
``+trace_tx`` prints every transmitted frame. The kit cells that the RTL
wrappers instantiate are replaced by plain models written into
``build/bench/`` for this build only.

6 Limits
========

The following are not checked by this testbench:

- The lane FIFO at depths 6 and 12 (review finding L6), because the bench
  never overrides a parameter.
- An error code inside the start column of a received frame.
- The timing of the flow timeout. The ``errors`` run only requires that a
  flow left at its timeout.
- The flush counters outside ``review_merge``, and the receive counters in
  the reset runs. There ``RX_NO_PAGE`` is only held to be at least the
  frames lost outside the reset windows.
- APB accesses while ``presetn`` is asserted, since the master is held in
  reset with the slave.
- Data-to-clock timing of the transmit lanes. The bench checks only that
  ``tx_clk`` is low at every rising ``tx_fclk``.

An APB access that starts while the crossing is still held by a core reset
just released may end with ``pslverr`` and read data 0. The bench accepts
this when the access has no effect and the next access succeeds, and
prints how often it happened.

7 Results
=========

The results below come from ``make bench`` on the RTL of commit ``30b649e``
with seed 1. The eleven runs took 32 s of simulation together on a loaded
machine.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Verdict
     - Notes
   * - ``workload``
     - pass
     - ``port_gbps_min`` 98.13; 152 frames in 120 datagrams, 45 transmit
       frames per port
   * - ``reset_each``
     - pass
     - 22 received and 17 transmitted frames lost in resets, as allowed
   * - ``reset_min``
     - pass
     - 101 received and 70 transmitted frames lost in resets, as allowed
   * - ``reset_apb``
     - pass
     - 8 datagrams, every register access answered
   * - ``min_frames``
     - pass
     - 1,316 frames sent, 686 frames in 510 datagrams
   * - ``errors``
     - pass
     - 99 frames in 72 datagrams, every error case counted, both timeout
       settings in their windows
   * - ``review_pipeline``
     - pass
     - 1,033 frames in 939 datagrams
   * - ``review_flows``
     - pass
     - 300 flows at minimum frames, 1,208 frames in 1,205 datagrams
   * - ``review_lanes``
     - pass
     - skewed receive resets, no frame lost for want of a page
   * - ``review_merge``
     - pass
     - exact datagram sequence of both flows and the flush counters
   * - ``long_headers``
     - fail
     - TCP datagrams with IP options past 24 bytes are taken as non-TCP,
       since segmentation reads the TCP fields from the first beat only; no
       frame is sent (listed in ``signoff/pending``)
