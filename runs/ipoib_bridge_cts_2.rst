ipoib_bridge clock tree 2: trunk, spine and partition taps
=========================================================

The clock-tree stage was run with ``flow/scripts/cts_top.tcl`` on the database of
``ipoib_bridge_place_3``, through ``make ipoib_bridge-cts -o build/ipoib_bridge/6_place.odb`` on
eight threads, with the routed partition views of the partition's final stage. The stage stopped in
hold repair, so no ``7_cts.odb`` was written and global routing was not run.

Cause of the first failure
--------------------------

The stock tree was rebuilt on placement 3 with the placed partition views, as in clock tree 1. The
placed view was written from a partition without a clock tree, so its ``core_clk`` pin has
783.3 fF of capacitance and a ``max_clock_tree_path`` of 1,790.1 ps. The tree builder put the four
partition pins, which carry that insertion, and the 867 clock gates on a macro tree and balanced the
3,261 free registers and the gated trees against it:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 871 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3261 sinks.
   [INFO CTS-0036]  inserted 2131 delay buffers

The top's flops then arrived at 3,078 ps (10th percentile) to 3,186 ps, about 1.8 ns of delay
buffers behind the tree. The early end of the spread (104.6 ps) was not a core_clk flop.
``all_registers -clock core_clk -clock_pins`` also returns the partitions' ``rx_fclk`` and
``tx_clk`` pins, which hang straight on their ports, and the subtree balance buffered those port
nets in every round without moving them.

Tree
----

SRAM and partition ``core_clk`` pins leave the net before the tree is built. A trunk of
``BUFx24_ASAP7_75t_SL`` runs from the corner pin east along the south edge to the channel between
the middle partitions and north to a root buffer between the middle bank pairs. Every trunk net has
one load, so the builder passes over it (CTS-0041) and builds the top's tree below the root buffer.
Clock gates are resized from ICGx1 to ICGx4 and clustered 24 to a macro-tree leaf. After the tree,
a spine leaves the trunk beside the root buffer, runs north to the middle between the partitions
and drives one tap beside each partition pin through a west and an east arm. A bounded subtree
balance (six rounds, 1,200 buffers) delays the early free branches, each SRAM clock pin is buffered
from a tree net about 40 ps ahead of its nearest leaf, and delay buffers at the taps bring each
partition pin to the top's latest flop arrival less the 243.6 ps insertion of the partition's slow
view.

The tree was built six ways before the run recorded below. The figures are the slow-corner arrival
at the top's 27,822 flops from the corner pin, from placement parasitics, before the subtree
balance.

====  ==============================================================  ===============  ========
Try   Tree                                                            Flops (ps)       Median
====  ==============================================================  ===============  ========
1     Stock, partitions detached, root at the corner pin              546.7 to 676.5   593.6
2     As 1, the tree hung from the spine middle                       860.3 to 990.1
3     Trunk and root buffer, ``-no_insertion_delay``                  397.5 to 753.8   563.2
4     Trunk, gates clustered 24 to a leaf                             549.3 to 738.1   637.1
5     As 4 with ICGx4 gates                                           464.2 to 637.2   538.7
6     As 5, SRAM pins buffered (this run)                             464.2 to 637.2   538.7
====  ==============================================================  ===============  ========

In try 2 the wire buffers that the builder had put between the corner pin and the tree were
reached backwards from the spine, one stage taking 151 ps. In try 4 the register tree sat behind 15
delay buffers (260 ps) and its flops came later (642.5 to 738.1 ps) than the gated ones (549.3 to
718.2 ps), and each ICGx1 drove its gated tree with a 157.5 ps slew. In try 5 the SRAM clock pins
(25 fF each) were wired straight onto tree nets up to 42.5 um away, and the latest flop moved from
642.4 to 754.1 ps, so the SRAM pins are now buffered beside the tap net's driver.

A trunk stage of about 90 um takes 46 ps at the slow corner:

::

   1   17.9   19.3   46.1   83.0 ^ clock_trunk_144484/Y (BUFx24_ASAP7_75t_SL)
   1   18.0   19.6   47.1  130.1 ^ clock_trunk_244485/Y (BUFx24_ASAP7_75t_SL)

Result
------

The figures of try 6 are from ``build/ipoib_bridge/cts.log``:

::

   cts: 831 balance buffers
   cts: 0 delay buffers at the top's root, 16 at partition taps
   cts: core_clk top flops from 512.0 to 643.6 ps, median 580.0 ps
   cts: u_port0/core_clk at 410.6 ps, its flops at 654.2 ps

The tree is compared with the specification's limits below. Partition figures add the slow view's
clock tree path to the pin arrival.

==========================================  ==============  ===============================
Item                                        Limit           Try 6
==========================================  ==============  ===============================
Balancer delay buffers (CTS-0036)                           164
Subtree balance buffers                     1,200           831 (stopped at round 3)
Partition tap delay buffers                                 16
Top flops from the corner pin                               512.0 to 643.6 ps
Partition pins                                              409.3 to 410.6 ps
Partition flops (pin plus 243.6 ps)                         652.9 to 654.2 ps
Insertion, corner pin to latest sink        595 ps          654.2 ps (missed)
Spread over both levels                     100 ps          142.2 ps (missed)
SRAM lead on nearest leaf                   about 40 ps     -7.1 to 51.9 ps
Worst setup before repair                                   -695.5 ps (``p0_tx_data_0[15]``)
Worst hold before repair                                    -106.0 ps
Setup TNS before, after repair                              -607.4 ns, -416.8 ns
Failing setup endpoints before, after                       4,947, 1,528
==========================================  ==============  ===============================

Setup repair removed 54 buffers, resized 827 cells, inserted 33 buffers and cloned 12, and ended
with RSZ-0062. Hold repair then stopped the stage:

::

   [ERROR RSZ-0025] max utilization reached.

The script takes ``-max_utilization 75`` from the partition's script, and the top was placed at 78%
with macros, so no repair buffer fits. The limit must rise above the placed utilization before the
stage can finish.

Not checked
-----------

The stage wrote no database, so there are no corner reports, no fast-corner figures, no per-clock
slack and no global routing. The worst setup endpoint is a transmit data port, whose check against
its generated clock was not read. The partition's insertion is taken from its timing view (243.6 ps),
while its own slow report with a port driver and derates gave 302.1 ps, so flat timing may put the
partition flops later than given here. Skew in the other clock domains was not measured on flops
alone. The tree misses the insertion limit by about 60 ps, because the far partition pin is reached
through about 500 um of trunk and spine (318 ps before the taps), while the top's own tree reaches
its flops only 290 to 460 ps after its root buffer.
