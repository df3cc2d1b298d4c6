ipoib_bridge clock tree 1: stopped in subtree balance
=====================================================

The clock-tree stage (``flow/scripts/cts.tcl``, the same script as the partition's) was started on the
database of ``ipoib_bridge_place_2`` with six threads and the partition's placed views.

What happened
-------------

The tree builder split ``core_clk`` into a macro tree of 819 sinks (SRAMs detached, so the four
partitions' clock pins and the 818 clock gates) and a register tree, and then inserted latency
buffers to balance the two:

::

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 2380 delay buffers

The script's own subtree balance then read register arrivals from 104.6 ps to 3,733.4 ps and kept
adding buffers to the early branches:

::

   cts: core_clk round 0, 292 branches more than 10 ps early, spread 104.6 to 3733.4 ps
   cts: core_clk round 1, 292 branches more than 10 ps early, spread 41.3 to 3733.4 ps
   cts: core_clk round 2, 386 branches more than 10 ps early, spread 55.8 to 3733.4 ps

The run was stopped after 28 minutes, since the balance was chasing sinks that no buffer count could
reach.

Diagnosis so far
----------------

A 3.7 ns arrival is not a tree delay. The likely cause is the clock pins of the partition macros,
whose Liberty view carries the partition's own insertion and which the tree builder times as sinks of
the macro tree, together with the clock gates' outputs, which the balance counts as registers behind a
gate. Neither was read in this run. The architecture plans the partition pin as an early tap
(the top's sink arrival less the partition's insertion), which the stock builder does not do.

Next
----

Exclude the partition clock pins from the register balance and give them their arrival explicitly,
as for the SRAM pins, and read the latest sinks before any balancing. Not run: routing of the top.
