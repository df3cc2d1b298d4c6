ipoib_bridge final 1: first GDS and sign-off of the top
=======================================================

The top's final stage (``match_forwarded.tcl``, ``finish.tcl``, ``stream_gds.py``) ran on the
database of detailed route 1 (``ipoib_bridge_route_1``), with its 7,100 routing violations,
so that every check has a layout to read. The chain is floorplan V6, placement 6, tree 7,
global route 5 and detailed route 1, from the scripts of commit 00dc29d for the stages from
global routing on. The partition is the signed-off ``eth_port_eco_1`` build, merged by its
``final.gds``.

Final stage
-----------

The forwarded clock trim at the top changes no lane cell, since the lanes lie inside the
partition, but it swaps drivers of nets over the slew limit::

   match: 867 load pins over the slew limit, 232 drivers swapped, 524 over after

The GDS holds 216 cells, with the three SRAM masters as black boxes. Extraction gives a
302 MB SPEF. The stage's corner reports, one corner a session on that SPEF, read:

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
core_clk setup                         -304.1 ps       met
core_clk failing endpoints, setup      1,205           0
core_clk hold                          -34.1 ps        -54.8 ps
Transmit window, worst lane            -1.0 ps         -0.2 ps
=====================================  ==============  ==============

Own checks
----------

``make measure`` on the final views of both levels (flat timing and clock targets, one sta
session a corner; SLVT share; lane table) and ``scripts/scan_shift.sh`` on the final
netlists gave the following.

=====================================  ==============  =====================
Check                                  Limit           Result
=====================================  ==============  =====================
core_clk setup, flat, SS               >= 0            -310.0 ps (fail)
core_clk hold, flat, SS                >= 0            -34.1 ps (fail)
core_clk hold, flat, FF                >= 0            -58.5 ps (fail)
core_clk insertion, SS                 <= 595 ps       670.7 ps (fail)
core_clk skew over registers, SS       <= 100 ps       166.9 ps (fail)
core_clk skew with SRAM pins, SS       <= 100 ps       186.0 ps (fail)
Receive lane insertion, SS             <= 150 ps       137.6-141.1 ps
Receive capture spread, SS             <= 25 ps        2.6-3.4 ps
Other domains' skew, SS                <= 80 ps        46.9 ps worst (pclk)
SLVT share                             <= 28%          9.1% of 135,076
Transmit skew, hand-off table, SS      within 50 ps    -51.7 to +24.7 ps (fail)
Scan shift, 36 chains                  every chain     36 of 36, 9,908 cycles
=====================================  ==============  =====================

The slow session ends ``143 passed, 5 failed``, the fast one ``145 passed, 3 failed`` (hold
-58.5 ps flat against -54.8 ps for the top alone and +3.1 ps for the partition alone, skew
156.6 ps), and the lane table ``24 passed, 8 failed`` on lanes 0 and 1 of every port at SS,
as at the partition. Flat timing reads core_clk setup 5.9 ps
worse than the top alone, and every other clock within a few ps of the two levels alone.
The partitions' registers sit at a mean of 636 to 648 ps of core_clk insertion and the top's
own at 540.6 ps, so the 166.9 ps of skew lies mostly between the levels. The partition's
pins were balanced on placement parasitics to its own insertion (``ipoib_bridge_cts_7``),
and the routed top tree came out about 100 ps slower than that estimate
(``ipoib_bridge_route_global_3``).

Sign-off
--------

``signoff run signoff/ipoib_bridge.toml -j 10`` began on this build at 16:13 with the
configuration of commit 00dc29d. By 17:51 it had given the following verdicts. Its timing
checks (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions), power,
ir, routing, drc (245 of 282 windows done), macros and levels were still running, so this
record has no verdict from them.

================  =======  ==========================================================
Check             Verdict  Figure or reason
================  =======  ==========================================================
lock              PASS     2 of 2
design            PASS     14 of 14
bench             PASS     35 of 35
coverage          PASS     3 of 3
mutants           PASS     2 of 2, with the survivors listed before
equiv             PASS     6 of 6, final netlist against the synthesized one
placement         PASS     4 of 4
grid              PASS     7 of 7
size              OPEN     105,570 logic cells against 57,000 (``ipoib_bridge:size``)
structure         FAIL     ``paddr[0]`` and ``paddr[1]`` unread and not listed
crossings         FAIL     3,033 crossings with no ``[[crossing]]`` entry
lvs               FAIL     257 shorts, from the router's 510 shorts
rtl               FAIL     43 registers' next states differ, 553 unproved
gatesim           FAIL     18 of 22; final netlist: test ``errors`` gave no verdict in 20
                           minutes, and three tests after it were not run
================  =======  ==========================================================

The top's configuration had no ``[[crossing]]`` or ``[[allow]]`` entries. Entries for the APB
handshake, its held words, the resets and the partitions' reset pins, and for the APB byte
address bits, were added (commit f609fe8), and a run of those two checks alone on the same
build passed: crossings 8 of 8, structure 7 of 7.

The ``rtl`` check compares the final netlist with the RTL register by register. Equivalence
with the synthesized netlist passes, so the difference lies between the RTL and synthesis:
``u_header_pipeline.u_flush_queue.entry[1]`` and ``entry[2]`` (26 bits),
``u_page_store.u_checksum.ip_word[1]`` (16) and ``u_header_pipeline.u_flow_table.half_head``,
with 151 RTL registers and 135 netlist registers left without a partner. Whether these are
registers that synthesis merged or a real difference was not read. The gate simulation of
the synthesized netlist passed every test it ran, and the final netlist's ``errors`` run timed
out on a machine loaded by the other checks.

What this pass shows
--------------------

Each class of problem at the top is now in view: routing that has not converged, a core_clk
tree built against a clock wire estimate that its routes do not meet (insertion, skew, setup
and hold all follow from it), slew on long top nets, and the sign-off items listed above.
Routing the tree against its real parasitics, settling the north strip's overflow so that
the router converges, and a hold ECO on the routed database come next. None of them is part
of this record.
