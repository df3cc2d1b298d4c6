eth_port rebuilt from the tree stage with the mended SRAM tap (ECO 6)
=====================================================================

``eth_port_eco_5`` clocked the staging SRAM 174 ps early and missed sign-off hold by 0.37 ps
on a scan input (``runs/eth_port_eco_5.rst``). Commit 50b2593 mends ``cts.tcl`` (the SRAM
clock pin goes only above a leaf that clocks registers) and ``eco.tcl`` (scan inputs held to
5 ps). The partition was built again from its tree stage with
``make eth_port-final eth_port-final-views FLOW_THREADS=8`` at 50b2593, on the RTL of
e903350, in a build folder of its own, while the top's seventh GDS was built beside it.

Stages
------

=====================  ====================================================================
stage                  figures
=====================  ====================================================================
tree                   ``u_tx_path.u_staging.u_macro/clk on clknet_2_3__leaf_core_clk_regs,
                       49.2 ps before leaf clock_balance_4603669 5.7 um away``
detailed route         0 violations, 1 h 11 min on eight threads
ECO                    317 endpoints under 6 ps of hold at FF (scan inputs 5 ps); 676 nets
                       changed, 34,544 routed again from their guides; 0 violations,
                       1 h 19 min
forwarded clock trim   worst window slack 4.9, 4.6, 6.4, 5.0 ps by lane after the trim
final                  stage report setup +4.1 ps (SS), hold +2.5 ps (FF), +17.4 ps (SS);
                       core_clk skew 83.2 ps with the SRAM at SS (152.3 on ECO 5)
=====================  ====================================================================

``make measure MEASURE_LEVEL=eth_port`` gave 40 and 40 passed (skew with the SRAM 46.7 ps,
over registers 39.5 ps, insertion 313.6 ps) and the lane table 8 of 8
(``doc/lanes_eth_port.rst``).

Sign-off
--------

``signoff run signoff/eth_port.toml --record -j 4`` at 50b2593 gave SIGNOFF FAIL with 25
passed; only ``electrical`` failed::

   FAIL  electrical   9 of 13 items passed, 1088 s
         fail slew/func/SS: 11 pins over; worst _27359_/B 0.3216 ns (at most 0.32)
         fail slew/func/FF: 50 pins over; worst _27359_/B 0.3353 ns (at most 0.32)

The pins are loads of ``net1872``, a BUFx10 placed by placement's design repair that drives
133 loads in the parser. ``eco.tcl`` splits nets over 300 ps of slew at SS only, on the
parasitics before it routes every net again; no net was over then, and this one rose past
320 ps after the reroute, more at FF. The ECO's slew check must read FF too and keep a
margin for the reroute; this was not done in this run.

==========================  ================================================
figure                      this run
==========================  ================================================
bench                       20 of 20 items, ``bench_port_gbps_min`` 98.13
coverage                    lines 99.74%, branches 99.33%
mutants                     30 of 30 over all modules, 19 of 20 in control
gatesim                     24 of 24
power                       26.67 mW
ir                          0.42% static drop (2.94 mV)
setup, hold                 +4.6 ps, +2.5 ps
==========================  ================================================
