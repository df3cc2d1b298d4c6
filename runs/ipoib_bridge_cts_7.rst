ipoib_bridge clock tree 7: the balance keeps off the trunk
==========================================================

Tree 6 (``ipoib_bridge_cts_6``) with one change: the window balance never delays the port net
or a trunk net ahead of the top's root buffer, since those also lead to the partition taps. It
descends to the top's own tree instead. Placement 6 (floorplan V6), routed partition views, six
threads, 58 minutes.

Result
------

::

   cts: core_clk round 0, window 527.5 to 587.5 ps, flops 399.8 to 507.7 ps, ...
   cts: window balance, 1877 buffers, core_clk flops 515.9 to 556.5 ps, median 536.9 ps
   cts: u_port1/core_clk at 344.5 ps, its flops at 587.0 ps
   cts: SRAM clock pins from 498.3 to 516.9 ps
   cts: core_clk insertion 587.5 ps, spread over both levels 89.2 ps

The following table compares the corner reports on placement parasitics with tree 6 and with
tree 5 on the earlier floorplan.

=============================  ==============  ==============  ==============
Figure                         Tree 5 (pl. 5)   Tree 6 (V6)     Tree 7 (V6)
=============================  ==============  ==============  ==============
core_clk insertion, SS         562.6 ps        612.6 ps        587.5 ps
Spread over both levels, SS    89.1 ps         111.3 ps        89.2 ps
core_clk setup, SS             -71.6 ps        -68.4 ps        -66.8 ps (44)
core_clk hold, SS / FF         n/a / -21.2 ps  +4.4 / -2.9 ps  +3.8 / +0.1 ps
tx_fclk window, SS             -0.1 ps         -1.1 ps         -1.1 ps
Hold buffers                   7,181           5,097           4,616
Area, utilization              80%             99,652 um2 73%  99,564 um2 73%
=============================  ==============  ==============  ==============

Insertion and spread meet their limits (595 and 100 ps) on placement parasitics. The worst
setup paths run from the segmentation output registers, clocked at 558 ps, into the
partitions' core-side inputs, which the partition view times from its pin at 301 ps. Hold
repair again stopped at its 5% bound (RSZ-0064), with FF hold at +0.1 ps. The transmit window
of lane 0 reads -1.1 ps at SS on every port.

The database went on to global routing (``ipoib_bridge_route_global_3``).
