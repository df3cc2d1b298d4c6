eth_port placement 3: clock gates inferred in synthesis
=====================================================

The partition was synthesized with ``flow/scripts/synth_gated.tcl`` and taken through detailed
placement with ``make eth_port-report`` on RTL state ``078b5d03f98a`` (the first 12 hex digits of the
SHA-256 over the RTL file hashes in ``build/eth_port/.synth.inputs``), ``LANE_FIFO_DEPTH`` 8.

Cause
-----

The kit's flip-flops have no enable, so every enabled register bit took a mux cell, and the first
placements carried 42,000 cells against the planned 26,000. Yosys ``clockgate`` now replaces each group
of at least eight flops that share an enable by one ``ICGx1_ASAP7_75t_L``, and the scan stage moves
each gate's SE from its tie to ``scan_en`` (``scan gates: 208 clock gates, 208 moved from a tie to
scan_en``). Synchronizer stages are kept out of the gating.

Result
------

The figures before and after are from ``1_synth_stat.txt`` and ``6_place_timing.rpt``.

==========================  ============  ============
Item                        Placement 2   Placement 3
==========================  ============  ============
Synthesized cells           42,969        28,942
Clock gates                 0             208
Placed cells                42,270        29,460
Setup WNS, core_clk (ps)    0.0           0.0
Setup WNS, tx_fclk (ps)     -127.7        -122.7
Worst hold (ps)             21.0          12.8
SLVT share                  8.5%          5.0%
==========================  ============  ============

Timing is at SS with the functional SDC, derates and uncertainty, placement parasitics and ideal
clocks. The ``tx_fclk`` misses are the ideal-clock artefact of placement 1 and wait for the clock tree.
The picture ``doc/images/eth_port_place.png`` (``scripts/dump_placement.tcl`` and
``scripts/layout_picture.py``) shows the receive path in the west, the transmit path beside the
staging bank, and the bank in the south-east corner.

Not checked here: clock tree, routing, hold at FF, and whether the gate enables still meet setup once
each gate's subtree insertion is known.
