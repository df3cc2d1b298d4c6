ipoib_bridge placement 2: buffered scan enable and setup repair
===============================================================

The top was taken from synthesis to detailed placement on commit ``d820a83`` (RTL state
``9c1c97e9f1e6``, the same top RTL as placement 1), with the partition views of ``eth_port_place_4``.
Since placement 1 the placement stages lift the case analysis on ``scan_en``, so the enable gets a port
buffer and a fanout tree, chains are stitched by position after global placement, and detailed
placement runs ``repair_timing -setup``.

Cause and fix
-------------

Placement 1 was led by the unbuffered ``scan_en`` net, whose 4,681 loads gave select slews of 18 to
29 ns. With the enable free in the flow, ``repair_design`` builds its tree and the worst slack after
global placement falls from -2,981 ps to -424 ps. A first detailed placement stopped in
``repair_timing`` (``RSZ-0025 max utilization reached``) at the 75% bound, which counts macros, so the
bound is now 90%.

Result
------

The figures are from ``global_place.log``, ``place.log`` and ``6_place_timing.rpt``.

=================================  =============  =============
Item                               Placement 1    Placement 2
=================================  =============  =============
Worst slack after global place     -2,981 ps      -424 ps
core_clk WNS after detailed place  -3,035 ps      -146 ps
core_clk TNS                       -5,262 ns      -61.1 ns
Failing core_clk endpoints         6,121          1,933
tx_fclk WNS (ideal clocks)         -139 ps        -92 ps
Worst hold (ideal clocks)          12.9 ps        -6.9 ps
Placed cells                       132,770        126,564
Utilization with macros            (not read)     78%
SLVT share                         (not read)     6.0%
=================================  =============  =============

``repair_timing`` resized 3,244 cells (2,821 threshold swaps) and inserted 160 buffers, and took the
worst path from -424 to -144 ps. The paths left after global placement were grouped by start and
end register. The worst are the segmentation input's head length from ``s_axis_tkeep`` (-432 ps),
the flow table's pressure search from ``chosen_valid`` (-421 ps), the segmentation port output's
``txs_data`` from ``send`` (-368 ps, 300 endpoints), the segment payload sum (-237 ps) and the
write unit's descriptor read into header-pipeline stage 1 (-223 ps). These are RTL depth, and the
unit-level synthesis of the segmentation path shows that the ABC speed script also lays adders out
as ripple chains inside large flat modules.

Scan chains: 120 flops on ``pclk`` and three ``core_clk`` chains of 9,042 to 9,043 flops, 46,149 um
of chain wire.

Not checked here: hold at FF, clock trees, routing. The top stays about twice its planned size
(``ipoib_bridge:size`` in ``signoff/pending``).
