ipoib_bridge global placement 4: bank pair order and header memories
====================================================================

Floorplan V3 of ``ipoib_bridge_global_place_3`` was reviewed before it was taken
(``doc/design_review.rst``, R7 to R13). Two of its findings bear on routing. With pairs
(k, k + 4) in name order, the reader's even word joins channels 0 and 2 and its odd word
channels 1 and 3, so about 1,086 nets cross bank 5 on M6 against about 825 tracks (R9). The five
header memories in the middle of the north strip leave only M6 east-west across the strip's
centre, where a cut meets 2,362 nets against about 1,934 tracks (R13).

Three floorplans were taken to global placement from the synthesized netlist of placement 5
(RTL state ``3006b1950a8a``), each with the committed stage scripts and the partition's routed
views (run ``eth_port_eco_1``), and judged by ``scripts/route_probe.tcl``. Four threads for V5
and V6, six for V3.

- V3: as in ``ipoib_bridge_global_place_3``, now with the routed partition views.
- V5: V3 with the pairs standing (0, 4), (2, 6), (1, 5), (3, 7) from west to east.
- V6: V5 with the five memories at the east end of the north strip, still on the bank row's
  keep-out.

Result
------

Probe overflow by layer and the placer's worst core_clk slack at global placement:

=========  ========  =======  =======  =======  ============
Variant    Overflow  M2       M4       M6       Placer WNS
=========  ========  =======  =======  =======  ============
V3         103,093   33,573   61,103   7,581    -143.9 ps
V5         57,242    16,000   36,057   4,496    -123.5 ps
V6         22,953    8,566    11,730   2,298    -166.5 ps
=========  ========  =======  =======  =======  ============

The pair order halves the overflow, and the memories at the east end take off 60% of the
rest. In V6 about half of what remains lies below the south edge of partition 1 (x 100 to
150 um, y 175 to 225 um, M2 and M4), where its core-side pins turn, and a smaller part in the
west pair channel. The worst paths of V5 and V6 are the same, from the segmentation header
former's port select to the per-port output registers (a select net of high fanout, which
placement repair buffers). After repair and legalization V6 places at -1.7 ps
(``ipoib_bridge_place_6``).

V6 is taken into the flow. The die stays 369.8 x 375.8 um, set by the stack of partitions
(162 um), bank row (84 um), north strip (76 um) and south strip (48 um); the cell area alone
would give the earlier 347.8 um height. The top's cells then fill 34% of the free area at
synthesis, against the 58% that the floorplan script takes as its floor (R12).

Not run on these variants: the router's congestion iterations and ``check_floorplan`` at the
top.
