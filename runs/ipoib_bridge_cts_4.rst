ipoib_bridge clock tree 4: split and flattened clock gates on placement 5
========================================================================

``flow/scripts/cts_top.tcl`` of this commit was run through ``make ipoib_bridge-cts`` on
placement 5 (RTL state ``3006b1950a8a``) with the routed partition views of ``eth_port_route_2``.
Run ``ipoib_bridge_cts_3`` had shown that delay alone cannot meet 595 ps, since the register tree
below the clock gates was slow: every gate had a root buffer of its own, large gates took up to
252 ps to their flops, and the builder's 163 delay buffers moved the ungated flops late.

Changes
-------

- A clock gate of more than 32 flops, or whose flops span more than 40 um, is split into copies
  on the same enable and test enable, each beside its own group (877 gates became 1,840).
- The builder runs with ``-no_insertion_delay``, so it adds no delay buffers to the ungated flops.
- A gate of 32 flops or fewer drives them directly; 5,813 builder buffers below the gates were
  removed. Gates of one to eight flops then took 30 to 52 ps to their flops, against 60 to 82 ps.
- The balance window ends at the later of the top's 99th percentile and the partition flops
  (pin arrival plus the view's 243 ps), and the partition taps use the delay measured for each
  pin's last buffer. The top's root is never delayed to cover the taps.

Result
------

Arrivals at SS on placement parasitics from ``cts.log``, before repair:

==============================  ====================  ====================
Sinks                           Tree 3 (trial)        Tree 4
==============================  ====================  ====================
Top flops                       611.1 to 745.6 ps     441.1 to 557.7 ps
Partition flops                 652.5 to 653.9 ps     561.4 to 562.7 ps
SRAM clock pins                 551.6 to 694.5 ps     422.7 to 493.5 ps
core_clk insertion              745.6 ps              562.7 ps
Spread over both levels         194.0 ps              140.1 ps
Balance buffers                 1,221                 1,198
==============================  ====================  ====================

Insertion meets the 595 ps limit, and the spread misses the 100 ps limit by 40 ps. The top's
earliest flops share leaf nets with flops inside the window, so the balance cannot lift them
alone, and the spine to the partition pins sets the window's upper end.

After repair, ``7_cts_slow.rpt`` reads core_clk WNS -42.0 ps, TNS -1.36 ns, 131 failing
endpoints and hold -15.5 ps at SS. Hold repair with both corners loaded inserted 7,142 buffers
and stopped at its 5% bound (RSZ-0060) with 8,585 endpoints failing before it; the worst left
is -64.1 ps at ``p0_tx_data_3``. The ``tx_fclk`` rows (-618 to -628 ps) come from the partition
view's ``tx_clk`` to ``tx_fclk`` arcs. The design holds 137,493 cells at 80% utilization.

Not run: the fast-corner report of this stage, equivalence and scan checks on the split gates,
slew and capacitance of the flattened gates, global routing.
