eth_port rebuilt on the mended receive and transmit RTL (ECO 4)
===============================================================

The machine was new, and the partition's RTL changed after the freeze for five failing unit
runs (specification section 9, review findings R14 and R16 to R18). The partition was
rebuilt from synthesis with ``make eth_port-final eth_port-final-views FLOW_THREADS=12`` on
RTL state ``65a4a177df36`` (commit 72d3d23) and the scripts of commit 35bc39a.

A first build of the same scripts, on the RTL of commit 7220b35, was stopped in its ECO. Its
lane FIFO read side left reset six core cycles after ``core_rst_n``, and the top bench's lane
FIFOs overflowed at start-up in 11 of 12 runs. Its ECO also stopped on the slew split of
``scan_en_n``, whose INVx13 driver ``insert_buffer`` refused as a buffer::

   eco: 1 hold buffers eco_hold_280_* before u_rx_path.g_lane[3].u_fifo.storage[2][4]$_DFF_P_/SI
   [ERROR RSZ-0211] INVx13_ASAP7_75t_R is not a buffer.

``eco.tcl`` now gives an inverting driver a buffer of its strength (35bc39a). On the second
build no net was over the slew target, so no split was made.

Stages
------

=====================  ====================================================================
stage                  figures
=====================  ====================================================================
synthesis              29,146 cells, chip area 7,135.0 um2
placement              -82.9 ps setup at SS with ideal clocks (tx_data pins)
detailed route         59 min on 12 threads; 10,413 violations after pass 0, 1,086, 579,
                       then 0 after the 52nd pass; peak 15.1 GB
ECO                    255 endpoints under the hold target at FF, each with one buffer;
                       512 nets changed and 34,567 routed again from their guides, 998
                       port nets kept; 10,681 violations after pass 0, 900, 507, 11, 0;
                       44 min
forwarded clock trim   worst window slack -2.0, 2.5, 1.5, 4.7 ps by lane after the clock
                       chain, 6.4, 6.6, 5.8, 6.2 ps after the trim; no fast-corner option
final                  35,395 cells, cell area 5,859.9 um2, wire 188,230 um
=====================  ====================================================================

Sign-off
--------

``signoff run signoff/eth_port.toml -j 8 --only logic,decks,timing,placement,macros,grid,routing,antenna``
gave 19 passed with frozen and antenna not applicable: placement, size, grid, structure,
macros, equiv, crossings, lvs, parasitics, electrical, slack (setup +3.1 ps, hold +1.3 ps),
corners, routing, drc, rtl, constrained, clocks, exceptions and sdc. The checks that run the
bench (bench, coverage, mutants, gatesim, power and ir) and the project checks were left out
of this run, since the bench holds the top's RTL, which was being changed at the time.

The project's own checks on this database:

=====================================  ================  ================  =======
figure                                 eth_port_eco_3    this run          limit
=====================================  ================  ================  =======
sign-off setup, hold (worst)           +3.2, +1.1 ps     +3.1, +1.3 ps     0
core_clk insertion, skew (SS)          not recorded      303.8, 39.4 ps    595, 100
receive lane insertion (SS)            136.1 to 140.9    136.8 to 141.4    150
receive capture spread (SS)            2.7 to 4.7        2.1 to 4.3        25
transmit data-to-clock skew (SS)       -37.6 to +6.8     -35.6 to +5.8     +-50
transmit data-to-clock skew (FF)       -25.0 to +8.4     -17.9 to +7.7     +-50
SLVT share                             12.2%             12.4% of 35,395   28%
scan shift                             8 of 8            8 of 8            every
=====================================  ================  ================  =======

``make measure`` reads core_clk setup +3.1 ps at SS and hold +11.5 ps at FF. ``make measure MEASURE_LEVEL=eth_port`` gave
40 and 40 passed, the lane table 8 of 8 (``doc/lanes_eth_port.rst``), and
``make scan-shift-eth_port SCAN_STAGE=final`` 8 of 8 chains in 2,630 shift cycles.

Full sign-off on the mended page store
--------------------------------------

Once ``lossless`` passed (commit 856024a), the full run
``signoff run signoff/eth_port.toml --record -j 4`` on this database, at commit 8454ca1,
gave SIGNOFF PASS with 27 passed (frozen, antenna,
rebuilt, levels, goals, faults and record not applicable) in 29 min, and wrote
``runs/signoff.csv``.

==========================  ================================================
figure                      this run
==========================  ================================================
bench                       20 of 20 items, ``bench_port_gbps_min`` 98.13
coverage                    lines 99.74%, branches 99.32%
mutants                     30 of 30 over all modules, 19 of 20 in control
gatesim                     24 of 24
power                       26.80 mW (27.13 mW on ``eth_port_eco_3``)
ir                          0.49% static drop (3.43 mV)
setup, hold                 +3.1 ps (SS), +1.3 ps (FF)
core_clk arrival, skew      255.5 ps, 39.7 ps (SS)
==========================  ================================================

The one surviving mutant is ``rx_parser.sv:459`` (descriptor fields loaded in every cycle),
as on ``eth_port_eco_3``.
