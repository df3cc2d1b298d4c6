ipoib_bridge global routes 2 and 3: clock rules and rip-up passes on V6
=======================================================================

The global routing stage (``flow/scripts/route_global.tcl``) ran on the floorplan V6 trees, as
a first pass that may go on past overflow (``GRT_ALLOW_CONGESTION_ipoib_bridge=1``). Layers M2
to M7 for signals and M4 to M7 for clocks, adjustment 0.25 (0.5 on M2), eight threads.

Route 2, tree 6, 20 rip-up passes
---------------------------------

The stage took the double-spacing rule off the 2,018 clock nets that reach registers, SRAMs
or partitions, and left it on the rest of the tree. Its rip-up passes took 1.5 to 4 minutes
each. After the twentieth the router began to drop the rule from congested clock nets one at a
time (GRT-0273) and then went on with further passes; it was stopped at pass 32, after
110 minutes. Its tree (``ipoib_bridge_cts_6``) had been replaced by then.

Route 3, tree 7, 5 rip-up passes
--------------------------------

In a first pass the stage now takes the rule off every clock net (4,437 nets), and the passes
are bounded by ``GRT_ITERATIONS`` (5 here). The first routing with its five passes took
8.6 minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1069029        437877           40.96%             4 /  0 / 684
   M3             2196533        850423           38.72%             1 /  2 / 8
   M4             1682978        747599           44.42%             4 /  0 / 880
   M5             1879537        431318           22.95%             1 /  3 / 10
   M6             1428045        558654           39.12%             3 /  0 / 432
   M7             1432439         69852            4.88%             0 /  2 / 2
   Total          9688561       3095723           31.95%            13 /  7 / 2016

The following table compares overflow with the earlier routes.

==============================================  =========
Route                                           Overflow
==============================================  =========
Route 1 probe, placement 5 floorplan, no passes  316,100
V6 probe at global placement, no passes          22,953
Route 3, tree 7, five passes                     2,016
==============================================  =========

The remaining overflow (``doc/images/ipoib_bridge_congestion.png``) lies in one band: the
north strip at x 110 to 130 um under the west half of partition 1, down into the north end
of the second pair channel (banks 2 and 6, write bus 2). Both layers of pin access (M2, M4)
carry most of it.

Timing on global route parasitics in the stage's session of both corners read -224.4 ps
setup and -65.6 ps hold, before repair. That session mixes the corners' latencies of the
generated clocks, as the corner reports of the tree stage showed (-66.8 ps and +0.1 ps
read one corner at a time), so these figures are not the stage's result.

Repair
------

The stage's setup repair took 45 minutes and ended as follows, in the session of both corners::

   final | 41 | 1619 | 150 | 4 | 45 | +0.0% | -343.288 | -20772.9 | -50793.2 | 1065 | scan_out[31]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2118 endpoints with hold violations.

Its worst endpoint is ``scan_out[31]``, the core chain of partition 3 at the east end, which
runs across the die to the scan pins on the west edge. The path reads 480 ps from the
partition's clock pin to its ``scan_out[7]`` in the slow view and 120 ps of wire between two
buffers. The functional constraints give each scan port 450 ps of the core_clk period beside
the chain's own clock (``constraints/ipoib_bridge.func.sdc``), so a chain that ends on the far
side of the die from its pin misses. Scan pins nearer their partitions, or a looser budget
for ports that only shift, are the likely cures; neither was tried. The worst hold endpoint is ``p0_tx_data_1[13]`` at -65.6 ps; the tree stage's
fast-corner report, read one corner at a time, had +16.3 ps on that lane. Hold repair was
still running when this record was written, so the stage has no database yet, and its
figures after repair, the detailed route that follows it (one pass,
``DRT_END_ITER_ipoib_bridge=1``, twelve threads) and everything after it are not part of
this record.
