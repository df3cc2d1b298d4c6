ipoib_bridge clock tree 6: floorplan V6 and a balance that delayed the trunk
===========================================================================

The tree stage (``flow/scripts/cts_top.tcl``, tree 5 with the changes below) ran on placement
6 (floorplan V6, ``ipoib_bridge_place_6``), with the partition's routed views. Eight threads,
43 minutes.

Changes for V6: the gap between the middle bank pairs takes no cells in global placement, so
the trunk's root and spine start first stood below the bank row, with one 160 um stage up to
the spine (a trial on V3, stopped). They now stand in the gap again, whose rows are free once
its blockage turns soft, and the spine north takes as many stages as 95 um spacing needs (two
across the 76 um north strip). The closing legalization reaches 50 um.

Result
------

::

   cts: core_clk tree, 28954 flops from 394.7 to 502.5 ps, median 449.1 ps
   cts: u_port1/core_clk tapped at 344.5 ps
   cts: core_clk round 0, window 527.5 to 587.5 ps, flops 399.8 to 507.7 ps, 1 branches early
   cts: core_clk round 0, 2 buffers on 1 early branches
   ...
   cts: u_port1/core_clk at 369.6 ps, its flops at 612.1 ps
   cts: core_clk insertion 612.6 ps, spread over both levels 111.3 ps

Corner reports on placement parasitics (``7_cts_slow.rpt``, ``7_cts_fast.rpt``):

==========================  =========  =========
Figure                      SS         FF
==========================  =========  =========
core_clk setup              -68.4 ps   met
core_clk hold               +4.4 ps    -2.9 ps
tx_fclk window (worst)      -1.1 ps    -0.3 ps
Hold buffers                5,097 (repair stopped at its 5% bound, RSZ-0064)
Area, utilization           99,652 um2, 73%
==========================  =========  =========

Diagnosis
---------

Insertion (612.6 ps) and spread (111.3 ps) miss their limits of 595 and 100 ps. The clock path
to a partition pin shows two balance buffers ahead of the first trunk buffer::

   core_clk (in)                                  2.8
   clock_balance_135594/Y (BUFx2_ASAP7_75t_SL)   20.5
   clock_balance_035593/Y (BUFx12f_ASAP7_75t_SL) 34.5
   clock_trunk_035580/Y (BUFx24_ASAP7_75t_SL)    55.4
   ...
   u_port1/core_clk (eth_port)                  325.8

In round 0 of the window balance every top register arrived before the window, which starts
60 ps under the partitions' flops, so the whole tree, port net included, counted as one early
branch. Its 32 ps delay reached the partition taps as well and moved the window with them,
which left the skew as it was and raised the insertion. The balance now never takes the port
net or a trunk net ahead of the top's root buffer, since those also lead to the partitions. It
descends to the top's own tree instead (``ipoib_bridge_cts_7``).

This tree was taken on to global routing (``ipoib_bridge_route_global_2``) while the fixed
tree was built, to learn the router's behaviour on V6.
