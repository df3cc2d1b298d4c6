ipoib_bridge placement 5: registered selects in egress and segmentation
======================================================================

The top was synthesized and placed with ``make ipoib_bridge-report`` on RTL state ``3006b1950a8a``
(SHA-256 over the RTL file hashes in ``build/ipoib_bridge/.synth.inputs``), with the partition
views of placement 4 (routed views of ``eth_port_route_1``). Placement 4 (RTL state ``b0e34b11dab5``) had read -68.1 ps on 810 core_clk endpoints.

Paths of placement 4
--------------------

The 810 endpoints fell into four large groups, timed again at SS on ``6_place.odb``.

===========================================================  =========  ========  ===========
Group (start to end)                                         Endpoints  WNS (ps)  TNS (ns)
===========================================================  =========  ========  ===========
Coalescing bank read to the egress queue and checksum        434        -61.2     -10.3
``seg_port_out`` sequencer to ``txs_data`` of every port     165        -68.1     -4.7
``egress_issue`` credits to bank arbiter and write units     97         -63.8     -2.9
``seg_header`` former port to ``txs_data``                   57         -61.3     -1.0
===========================================================  =========  ========  ===========

The bank read leaves a macro with 240 ps clock-to-output, then crosses the word select and three
rotate stages over about 400 um, since the eight banks span the width of the die. The
segmentation paths decoded an encoded select and drove a four-level buffer tree to the payload
and header multiplexers. The credit count of ``egress_issue`` fed the read request, the bank
grant and the write units' pop in one cycle.

Changes
-------

- ``egress_align``: a third stage registers the selected word pair ahead of the rotation, so the
  bank-to-output latency grows by one cycle. ``egress_output`` holds five chunks and
  ``egress_issue`` five credits, which keeps one chunk a cycle over the longer loop.
- ``egress_issue``: the read request is a register, loaded from the next request and credit
  count. An assertion compares it with the request and credit count every cycle.
- ``seg_port_out``: a registered one-hot payload select from next-state values, checked by an
  assertion against the sequencer's encoded select, and the header or payload choice taken from
  the ``header_mode`` register.
- ``seg_header``: a registered one-hot select of the former port drives the image multiplexer,
  checked by an assertion.

Each of the three assertions was seen to fire on a bench build with its register altered. The
top testbench passes its 11 runs on this RTL, with ``port_gbps_min`` at 98.13.

Result
------

The figures are from ``1_synth_stat.txt`` and ``6_place_timing.rpt``, at SS with the functional
SDC, 5% OCV, uncertainty, placement parasitics and ideal clocks.

==============================  =============  =============
Item                            Placement 4    Placement 5
==============================  =============  =============
core_clk WNS                    -68.1 ps       -37.6 ps
core_clk TNS                    -19.46 ns      -0.057 ns
Failing core_clk endpoints      810            12
Worst hold (ideal clocks)       13.0 ps        12.8 ps
Synthesized cells               115,959        112,371
Placed cells                    127,429        123,153
SLVT share                      6.2%           7.5%
==============================  =============  =============

The core clock is within 5% of its period. Eight of the twelve endpoints left start at the former
port register and run through the TCP start offset into the header bus; four run from the header
pipeline's S1 operation to the tag buffer at -1.2 ps. The ``tx_fclk`` rows (-99.8 ps) are the
ideal-clock reading of every placement.

Not run on this RTL here: clock tree, routing and timing at FF.
