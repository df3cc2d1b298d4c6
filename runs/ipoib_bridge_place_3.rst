ipoib_bridge placement 3: shorter RTL paths and the ABC area script
===================================================================

The top was synthesized and placed on commit ``938ca93`` (RTL state ``bb13f6b5fba8``) with the
partition views of ``eth_port_place_4``, through ``make ipoib_bridge-report``.

Changes
-------

Since placement 2 the RTL of the header pipeline, page store and segmentation was reworked for the
paths that placement 2 left (the flow table's pressure search in two register stages, the epoch
walker in 128-cycle units, sequence add moved to S1, egress checksum slots with carry-save sums,
registered bank masks, precomputed segment ends, split header checksum sums, counters that carry
their upper half one cycle later). Synthesis of those units alone showed the ABC speed script
laying the remaining adders out as ripple chains inside large flat modules (segmentation
``field_seq`` 1,317 ps), and the area script, which maps for delay, gave 1,073 ps, so the top now
maps with ``ABC_AREA = 1``.

Result
------

The figures are from ``1_synth_stat.txt``, ``global_place.log``, ``place.log`` and
``6_place_timing.rpt``.

==================================  =============  =============
Item                                Placement 2    Placement 3
==================================  =============  =============
Synthesized cells                   111,673        115,304
Worst slack after global place      -424 ps        -212 ps
TNS after global place              -331 ns        -82 ns
core_clk WNS after detailed place   -146 ps        -54 ps
core_clk TNS                        -61.1 ns       -9.8 ns
Failing core_clk endpoints          1,933          522
Cells resized by repair_timing      3,244          480
Worst hold (ideal clocks)           -6.9 ps        -8.2 ps
Placed cells                        126,564        126,487
SLVT share                          6.0%           5.8%
Utilization with macros             78%            78%
==================================  =============  =============

Timing is at SS with the functional SDC, 5% OCV, uncertainty, placement parasitics and ideal clocks.
The core clock is 4 ps outside the 5% of the period that placement aims at. The ``tx_fclk``
endpoints (-92.6 ps) are the ideal-clock artefact of every placement and wait for the tree.

Not checked here: the grouping of the 522 remaining core_clk endpoints by unit, hold at FF, clock
trees and routing.
