ipoib_bridge clock tree 3: causes of the spread on placement 4
=============================================================

``cts_top.tcl`` of commit 735fed4 was run on placement 4 (RTL state ``b0e34b11dab5``) with the
routed partition views of ``eth_port_route_2``, first whole, then with its balancing steps left
out to read the tree builder's own result. The figures are slow-corner clock arrivals on
placement parasitics.

Readings
--------

The whole script gave top flops from 527.4 to 713.6 ps (median 605.3) and partition flops at
714.5 to 715.9 ps (pins at about 472 ps plus the view's 243 ps): 716 ps of insertion against
595, and about 188 ps of spread against 100.

Right after the tree builder the two sides of the tree stood apart.

================================  ==========  ====================  =========
Sinks                             Flops       Arrival (ps)          Median
================================  ==========  ====================  =========
Ungated flops                     3,261       557.9 to 708.4        594.8
Flops behind the 874 clock gates  24,569      479.2 to 675.1        557.0
================================  ==========  ====================  =========

The builder matched the ungated side to the gated one with 163 delay buffers (CTS-0036) and
overshot. It gave every clock gate a BUFx16f root buffer of its own, so even the 704 gates of 16
flops or fewer take 60 to 75 ps from gate to flop, and gates of 65 to 200 flops read 77 to
252 ps below the gate. ``-balance_levels`` changed nothing.

With one corner loaded, the ``p*_tx_data`` ports fail setup by -628 ps at SS and -616 ps at FF on
4 x 144 endpoints. The capture clock reads -438.4 ps of propagated network delay for
``p0_tx_fclk_0``, taken from the partition view's ``tx_clk`` to ``tx_fclk`` arcs, whose delays
go down to -478.5 ps. The cause lies in the view or its SDC, not in the tree. The other core_clk
setup misses follow the skew: 1,713 flop to flop (worst -244 ps), 1,567 SRAM to flop (-109 ps),
413 flop to clock gate, 115 partition to flop.

Hold at FF failed on 9,242 endpoints: 6,934 flop to flop (worst -127.9 ps), 1,042 input port to
flop (-75.0 ps), 782 flop to SRAM (-89.6 ps, the SRAM's 50 ps hold requirement) and 431 flop to
partition (-64.8 ps).

Trials
------

A window balance (at most six rounds of up to 400 early branches, BUFx12f chains) and partition
taps aimed at the top's median flop lifted the earliest flop from 484 to 579 ps, but the latest
stayed at 713.6 ps and the tap loop overshot by 31.4 ps, after which it delayed the top's root
by two buffers. Insertion rose to 745.6 ps with 194 ps of spread. Moving late drivers one tree
level up diverged (latest flop 708 to 848 ps over eight rounds). Neither change was kept.

Delay alone can only lift early branches to the late tail. Meeting 595 ps needs a faster
register tree below the gates: no root buffer under small gates, split large gates, and no
builder delay buffers on the ungated side. None of these was tried in this run, and no global
routing was run.
