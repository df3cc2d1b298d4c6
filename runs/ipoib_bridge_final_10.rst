ipoib_bridge final 10: the top on the walker's merged-head register (not finished)
==================================================================================

``make ipoib_bridge-final FLOW_THREADS=8`` on the RTL of 1ff80a1 (RTL state
``7c50d7d22494``), in a worktree of its own, against the final views of ``eth_port_eco_8``.
It continues from the placement of ``ipoib_bridge_place_8``. A later build resumes it with
the same command, since every stage reruns only when its inputs' content changes.

The table gives the figures of the stages finished so far, beside those of the stopped run
on abb0c08.

=======================================  ==========================  ==========================
Figure                                   final 9 (abb0c08)           final 10 (1ff80a1)
=======================================  ==========================  ==========================
detail_place repair, worst setup         -155.7 ps, 3,852 ends       -115.2 ps, 641 ends
tree: latest top flop, median            626.7 ps, 514.0 ps          606.0 ps, 513.5 ps
tree: partition flops                    515.8 to 543.9 ps           515.1 to 543.2 ps
tree: spread over both levels            169.3 ps                    149.2 ps
tree: setup SS before and after repair   -813.6 ps, -309.9 ps        -594.1 ps, -80.0 ps
tree: hold buffers                       6,786                       5,760
global route overflow                    874                         1,135 (M2 495, M4 173,
                                                                     M6 452)
global route setup, hold at SS           -338.5 ps, -6.0 ps          -183.7 ps, -17.4 ps
=======================================  ==========================  ==========================

The insertion still misses its limit of 595 ps by 11.0 ps and the spread its limit of
100 ps, both at the latest top flops. The eighth GDS met both (509.8 ps and 83.5 ps on
59,059 registers), with 57,000 fewer cells in the top. Neither limit was worked on in this
run. The global route's overflow lies below the eighth GDS's 1,242. The stages after it
(``grt_setup.tcl``, the hold buffers, detailed routing and the ECO stages) had not finished
when this record was committed.

``signoff run --early`` on this run's synthesized netlist (``-j 3``, 32 min, as CI runs it)
passes lock, sdc, constrained and exceptions (107,180 timed endpoints, 16 exceptions).
