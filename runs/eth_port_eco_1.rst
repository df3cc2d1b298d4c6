eth_port ECO 1: hold and slew buffers, every net routed again
=============================================================

The sign-off run on ``eth_port_route_2`` (final stage 2) left two misses: hold -0.28 ps at FF on
one core_clk endpoint and one 85-load net at 329 ps of slew against 320. The ECO stage
(``flow/scripts/eco.tcl``, ``make eth_port-eco``) was run on that routed database
(``9_route.odb``, RTL state ``bd9d8cb457ef``) with the scripts of commit 97f9904, then the final
stage on its database, as the Makefile does, on eight threads.

Edits
-----

The hold session (FF, own extraction) listed every endpoint under 6 ps of hold slack, scan
inputs under 3 ps: 136 endpoints. A first list at 8 ps held 1,317, of which 1,056 were scan
inputs between 3 and 8 ps, so scan inputs keep the smaller target. The apply session (SS) kept
all 136, since each had at least 40 ps of setup slack, placed an ``HB1xp67`` before each, and
gave the far 43 of the 85 loads of ``net1382`` a ``BUFx10`` of their own.

Routing
-------

==============================================  ===========================================
Try                                             Result
==============================================  ===========================================
Guides of unchanged nets cleared (session 4)    1,146, 1,088, 1,087 violations; stopped
Every net guided, changed nets rerouted         1,267, 1,095, 1,088 violations, then
                                                DRT-1231 on three untouched pins
                                                (``rxs_data[79]/SI``, ``load_data[53]/SE``,
                                                ``storage[1][2]/D``); stopped
Every signal net rerouted from its guides       10,385, 1,146, 793, 13 ... 2, 0 violations;
                                                2 h 05 min on eight threads
==============================================  ===========================================

In the second try, 928 of the 1,095 violations were M1 and M2 spacing to ``VDD`` or ``VSS``
near pins, spread over the whole block. The kept wires did not fit the new cells and the pin
access that the router worked out again, so the stage now destroys every signal net's wires
and keeps the incremental global route's guides.

Final stage
-----------

Transmit trim (``match_forwarded.log``), worst window slack per lane at SS:

::

   match: tx_fclk_0 worst window slack -1.7 ps, -0.0 ps after the clock chain, 2.7 ps with 15 bits trimmed
   match: tx_fclk_1 worst window slack 1.5 ps, 2.9 ps after the clock chain, 5.0 ps with 11 bits trimmed
   match: tx_fclk_2 worst window slack 5.1 ps, 5.1 ps after the clock chain, 6.5 ps with 18 bits trimmed
   match: tx_fclk_3 worst window slack -4.2 ps, 4.3 ps after the clock chain, 6.6 ps with 23 bits trimmed
   match: 0 load pins over the slew limit, 0 drivers swapped, 0 over after

The final corner reports (own extraction, one corner a session):

=========================  =====================  =====================
Figure                     Route 2, final 2       ECO 1
=========================  =====================  =====================
Setup, every clock, SS     met                    met
Setup, every clock, FF     met                    met
core_clk hold, FF          -0.3 ps                +3.1 ps
core_clk hold, SS          not kept               +12.0 ps
Lowest lane hold, FF       not kept               +3.9 ps (rx_fclk_1)
Receive insertion, SS      135.5 to 138.0 ps      135.8 to 139.2 ps
Capture spread, SS         2.7 to 3.3 ps          2.6 to 3.4 ps
Transmit window slack, SS  3.7, 5.4, 6.7, 4.9 ps  2.7, 5.0, 6.5, 6.6 ps
=========================  =====================  =====================

The report's transmit skew reads -50.9 and -51.5 ps on lanes 0 and 1 at SS (early data against
the late clock with OCV and no common-path credit), while the window slack of the same lanes
is positive.

Sign-off
--------

``signoff run signoff/eth_port.toml --record`` on 33e90e7, with the build of this run:

::

   figures: ... setup_slack_ns=0.00273 hold_slack_ns=0.003091 timed_endpoints=34790 ... power_mw=26.85
   SIGNOFF PASS eth_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first run on the same build failed ``electrical`` only because the ``eth_port:electrical`` row
of ``signoff/pending`` no longer matched a miss; it was stopped, both partition rows were
removed, and the run above started again. The own checks on the final netlist: scan shift 8 of 8
chains (2,629 shift cycles), flat timing of the partition alone and clock targets 40 of 40 at
each corner, SLVT share 12.0% of 35,913 cells, and the lane table with lanes 0 and 1 at -50.9
and -51.5 ps of transmit skew at SS by its own measure (``doc/lanes_eth_port.rst``).
