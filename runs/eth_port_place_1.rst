eth_port placement 1
====================

The partition was taken from synthesis through detailed placement with ``make eth_port-report`` on RTL
state ``e307f12591c9``, then held to its floorplan with ``make ci-flow check-floorplan-placed``. Timing is
at SS (0.63 V, 100 C) with the functional SDC, its 5% derates (10% on the staging bank) and uncertainty,
placement parasitics and ideal clocks. Global placement ran timing driven at a target density of 0.70 and
ended at an overflow of 0.099. Only ``repair_design`` ran after it; no timing repair.

Result
------

The table below is ``build/eth_port/6_place_timing.rpt``, slack by capture clock.

============  ========  ==========  ========  ========
Clock         WNS (ps)  TNS (ps)    Failing   Hold (ps)
============  ========  ==========  ========  ========
core_clk           0.0         0.0         0      22.9
rx_fclk_0..3       0.0         0.0         0      41.1
tx_clk             0.0         0.0         0      65.5
tx_fclk_0       -121.8     -4113.6        36     140.9
tx_fclk_1       -122.1     -4089.9        36     139.8
tx_fclk_2       -124.5     -4067.3        36     140.6
tx_fclk_3       -125.7     -4105.4        36     140.1
============  ========  ==========  ========  ========

Every failing endpoint is a ``tx_data`` pin. With ideal clocks the forwarded clock leaves the inverter
and output buffer with no delay, while the data carries the launch register's clock-to-output and its
buffer, so the check shows the whole of that delay. It becomes a real figure only once the tx_clk tree
is built and both paths are propagated, and the match of the inverting cell to the register is then
the figure to watch against the 11.6 ps that the window leaves after uncertainty.

A first placement of the previous RTL ran ``repair_timing`` as well. It spent 12 minutes on these same
ideal-clock endpoints and changed nothing else, so timing repair was taken out of placement.

Other figures: 41,766 cells after the swap and repair (L 28.1%, R 63.5%, SL 8.4%), cell area 9,116 um2,
62% of the core. The floorplan check passed every item, scan included: 8,481 flops in 8 chains, one
clock each. The CI check found no unmatched SDC query, no unconstrained endpoint, a legal bank and a
connected grid.

A second run on RTL state ``a9566e692be8`` (42,969 cells from synthesis) gave the same picture: core
86.4 x 172.8 um, WNS -127.7 ps and TNS -16.47 ns, all on ``tx_data``, worst hold 21.0 ps (core_clk),
42,270 placed cells of which 8.5% SLVT, and a final overflow of 0.100. Both rows are in ``runs.csv``.

Not checked here: clock tree, routing, hold at FF, and the ``signoff run --early`` on this database,
which needs ``designs/eth_port.json``.
