ipoib_bridge clock tree 5: early leaves and SRAM pins lifted into the window
========================================================================

``flow/scripts/cts_top.tcl`` of this commit was run through ``make ipoib_bridge-cts`` (four
threads, 01:08 to 02:21 UTC) on placement 5 (RTL state ``3006b1950a8a``), with the partition
views whose forwarded clock arcs ``forwarded_arcs.py`` rewrites. Run ``ipoib_bridge_cts_4`` had
met the insertion limit but left a spread of 140.1 ps, set by the 17 SRAM clock pins (from
422.7 ps) and by early top flops that share a leaf net with flops inside the window.

Changes
-------

- The window balance also takes the early flops that sit on a net whose other branches are in
  the window, and moves them onto a buffer of their own placed among them. Further stages of a
  balance chain are BUFx2 (about 18 ps at SS against 13 ps for a tree buffer, from the tables).
- Each SRAM clock pin gets a BUFx4f beside it. The tap's own buffer stands at the tap net's
  driver, up to 100 um away, and drove the pin at up to 220 ps of slew against the SRAM's
  227 ps; beside the pin it is about 54 ps. The tap is chosen about 110 ps before the leaf,
  since the two buffers take 66 to 84 ps.
- A pin that arrives more than 80 ps before the window's upper end gets BUFx2 stages beside it,
  one a round, with the step measured for each pin.

Root, trunk, spine and partition taps are unchanged.

Result
------

Arrivals before repair, one corner loaded, placement parasitics:

==========================  ====================  ====================  ====================
Sinks                       Tree 4, SS            Tree 5, SS            Tree 5, FF
==========================  ====================  ====================  ====================
Top flops                   441.1 to 557.7 ps     501.0 to 562.0 ps     347.1 to 404.9 ps
Partition flops             561.4 to 562.7 ps     561.4 to 562.6 ps     413.4 to 414.6 ps
SRAM clock pins             422.7 to 493.5 ps     473.5 to 498.2 ps     330.3 to 344.1 ps
core_clk insertion          562.7 ps              562.6 ps              414.6 ps
Spread over every sink      140.1 ps              89.1 ps               84.2 ps
Balance buffers             1,198                 1,900                 1,900
==========================  ====================  ====================  ====================

Insertion and spread now meet 595 ps and 100 ps at both corners, on placement parasitics, with
10.9 ps to spare at SS. The SRAM pins lead the top flops' median (515.5 ps) by 17 to 42 ps,
against the specification's "about 40 ps".

After repair (``7_cts_slow.rpt``, ``7_cts_fast.rpt``):

=================================  ====================  ====================
Figure                             Tree 4                Tree 5
=================================  ====================  ====================
SS core_clk WNS, TNS, failing      -42.0 ps, -1.36 ns,   -71.6 ps, -10.07 ns,
                                   131                   486
SS core_clk hold                   -15.5 ps              +0.3 ps
FF core_clk hold                   not run               -21.2 ps
SS tx_fclk setup                   -628 ps (old view)    -0.1 ps
Hold buffers (bound reached)       7,142                 7,181
Cells, utilization                 137,493, 80%          138,313, 80%
=================================  ====================  ====================

Setup at SS is worse by 30 ps. The worst path launches at 530.2 ps and captures at 436.3 ps
with the early derate, with 27.4 ps given back for the shared clock path, so the longer
unshared chains are the likely cause (not checked). Hold repair still stops at its 5% bound.

Not run: global routing on this tree, equivalence and scan checks on the new buffers, the
slew limits of the clock nets (1,911 slew and 6 capacitance violations at SS design-wide, not
split by net kind, with no count from tree 4 to compare), SLVT share.
