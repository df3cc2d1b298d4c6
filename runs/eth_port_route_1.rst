eth_port route 1: first routed partition and its first sign-off run
==================================================================

The partition of placement 4 (RTL state ``bd9d8cb457ef``, ``LANE_FIFO_DEPTH`` 6) was taken through
the clock tree, global and detailed routing and the final stage (``make eth_port-final``) with the
clock-tree script of that time, which had neither the tie-cell repair nor the transmit-leaf move. It
was then signed off once in full (``signoff run signoff/eth_port.toml``, 17 minutes).

Flow
----

Detailed routing took 1 h 42 min on 8 threads (peak 13.2 GB) and ended clean.

::

   [INFO DRT-0199]   Number of violations = 10641.     (first pass, 21 min)
   [INFO DRT-0199]   Number of violations = 1207.      (second pass, 31 min)
   route_detail: 0 violations after detailed routing
   route_detail: 0 antenna violations

The final stage's first GDS merge stopped because KLayout could not tell a format from the name
``final.gds.new``; the merge now writes ``final.new.gds``.

The corner reports of the final database (own extraction, one corner a session) gave every clock met
at SS except three transmit bits of lane 0, and hold misses of 3.1 ps on lane 1 and 0.1 ps on a
core_clk scan hop at FF.

Sign-off run
------------

The run ended ``SIGNOFF FAIL`` with 13 checks passed (placement, grid, macros, lvs, routing, drc,
corners, clocks, constrained, sdc, exceptions, design, size). The failures and their causes:

===============  ============================================================  ==========================
Check            What was read                                                 Fix
===============  ============================================================  ==========================
rtl, structure,  The netlist reader stopped on a cell and a wire of one name   Distinct net names for
equiv,           (``clock_balance_02174``), since balance and delay buffers    balance and delay buffers
crossings,       named their output nets after themselves. 408 nets of those   (``cts.tcl``)
power, ir,       names also lost their parasitics.
parasitics
electrical       896 set pins on one TIEHI, 6.6 ns slew; scan inputs 0 to 4    Tie cell per load
                 reached their first flop with no port buffer.                 (``cts.tcl``); port
                                                                               buffer in the stitch
slack, func      Lane 0 setup -2.6 ps (3 bits) and lane 1 hold -3.1 ps at SS;   Flavour trim of the
                 one scan hop -0.1 ps hold at FF.                               transmit window
                                                                               (``match_forwarded.tcl``)
slack, shift     288 lane FIFO to deskew paths missed hold by up to 79 ps       Crossings released from
                 between ``rx_fclk`` and ``core_clk``.                          hold in the shift SDC
gatesim          From a random start every run stopped at the first clock      Assertions checked only
                 edge on an egress assertion, before reset had taken effect.   out of reset
bench, mutants,  The listed ``long_headers`` run.                              RTL change pending
coverage
record           No row in ``runs/signoff.csv`` yet.                           ``--record`` once signed
===============  ============================================================  ==========================

The transmit trim was tried on this database before the next run: the clock side alone found
nothing, because the timer kept the forwarded clock's latency through a swapped buffer until all
delays were recomputed. With a full update per clock-side trial and a per-bit pass, the worst window
slack per lane at SS went from -2.6, -3.1, -0.1 and 2.7 ps to 1.4, 1.2, 3.7 and 4.0 ps, and the fast
corner (its own session) kept 1.7 ps of setup and 20 ps of hold.

Not run on this database: the project's own measurement scripts and scan shift simulation, since the
partition was rebuilt from the stitch stage with the fixes above (route 2).
