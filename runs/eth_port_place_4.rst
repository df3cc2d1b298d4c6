eth_port placement 4: lane FIFO depth 6, buffered scan enable
=============================================================

The partition was synthesized and taken through detailed placement with ``make eth_port-report`` on
RTL state ``bd9d8cb457ef`` (the first 12 hex digits of the SHA-256 over the RTL file hashes in
``build/eth_port/.synth.inputs``), ``LANE_FIFO_DEPTH`` 6.

Changes
-------

Since placement 3 the deskew was reworked (joint pop and five register taps per lane), which moved
the lane storage from the FIFOs into the deskew, and ``LANE_FIFO_DEPTH`` went from 8 to 6, the
smallest depth, since the partition lies above the planned 26,000 cells. The top-level bench gives the
same result at 6 as at 8 (nine of ten runs pass, ``port_gbps_min`` 98.13 against 98.57, the listed
``review_lanes`` failure unchanged).

The placement stages now lift the case analysis on ``scan_en``, so the port gets an input buffer and
``repair_design`` a fanout tree, and detailed placement runs ``repair_timing -setup`` after
``repair_design``.

Result
------

The figures are from ``1_synth_stat.txt``, ``place.log`` and ``6_place_timing.rpt``.

==========================  ============  ============
Item                        Placement 3   Placement 4
==========================  ============  ============
Synthesized cells           28,942        29,162
Clock gates                 208           189
Placed cells                29,460        29,976
Setup WNS, core_clk (ps)    0.0           0.0
Setup WNS, tx_fclk (ps)     -122.7        -83.2
Worst hold (ps)             12.8          12.9
SLVT share                  5.0%          9.2%
Utilization                 (not read)    63%
==========================  ============  ============

Timing is at SS with the functional SDC, derates and uncertainty, placement parasitics and ideal
clocks. Every failing endpoint is a ``tx_data`` pin against its ideal forwarded clock, so
``repair_timing`` spent its 576 resizes (432 of them threshold swaps) on paths that only the clock tree
can settle (``RSZ-0062 Unable to repair all setup violations``). The partition stays 15% above the
planned 26,000 cells with the depth at its minimum.

Not checked here: clock tree, routing, hold at FF.
