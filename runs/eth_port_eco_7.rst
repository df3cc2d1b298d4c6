eth_port ECO 7: via resistances in extraction, slew at both corners, second hold pass
=====================================================================================

``eth_port_eco_6`` failed sign-off ``electrical`` on one net (``net1872``, a BUFx10 of 133
loads in the parser): 321.6 ps at SS and 335.3 ps at FF against 320 ps, while the ECO had
read 298 ps at SS and had not looked at FF. The flow's extraction left the cut layers
without resistance, since the tech LEF gives them none, so every via was drawn as a short.
Commit 40430c3 sets the kit's via resistances (``setRC.tcl``) before every extraction
(``flow/scripts/extract.tcl``) and makes ``eco.tcl`` split every net over 280 ps of slew at
either corner. The partition was built again from its ECO stage on the routed database of
``eth_port_eco_6`` (RTL of e903350), in a build folder of its own.

Stages
------

=====================  ====================================================================
stage                  figures
=====================  ====================================================================
ECO                    317 endpoints under 6 ps of hold at FF (scan inputs 5 ps); one net
                       over 280 ps at each corner (``scan_en_n``, split 41 of 82 loads);
                       678 nets changed, 34,543 routed again; 0 violations, 2 h 33 min
                       (router threads left at the make default)
forwarded clock trim   worst window slack 4.4, 4.7, 7.1, 5.9 ps by lane after the trim
final                  stage report setup +4.4 ps (SS), hold +7.6 ps (SS), -1.7 ps (FF)
=====================  ====================================================================

``make measure MEASURE_LEVEL=eth_port`` gave 40 of 40 at SS and 39 of 40 at FF. Core clock
insertion 313.7 ps, skew 40.1 ps over registers and 45.7 ps with the SRAM. The FF miss is
hold, one path::

   FAIL  hold core_clk          -1.7        -2.0   limit 0

   u_rx_path.u_parser.u_framer.h_data[119]$_DFF_P_/QN
     -> u_rx_path.u_parser.u_framer.beat_data[119]$_DFF_P_/D     -1.7 ps (FF)

That endpoint was not under the 6 ps target when the ECO listed it. The ECO routes every
signal net again, and the clock arrival at the capture register moved by more than the
margin.

Second hold pass
----------------

The partition now takes a second pass on the ECO's result (stage ``9_hold``, ``eco_top.tcl``
with ``ECO_FROM=9_eco``), which adds hold buffers alone and routes only their nets, every
other wire held. At targets of 4 ps (data pins) and 3 ps (scan inputs) at FF it listed 46
endpoints and placed 46 buffers::

   eco_top: 92 nets changed, 46 of them lose their wires
   eco_top: 0 violations on the changed nets after detailed routing
   eco_top: done in 290 s

The final stage then read setup +4.4 ps (SS) and hold +3.2 ps (FF), +7.6 ps (SS).
``make measure`` was not run again after this pass; its figures above are of the database
before it.

Sign-off
--------

``signoff run signoff/eth_port.toml --only slack,electrical -j 2``, on the tree of 40430c3
before commit::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row eth_port:electrical: remove the row
   FAIL  slack        43 of 45 items passed
         fail hold/func/FF: -0.001684 ns, h_data[119] to beat_data[119]; 2 of 16324 endpoints miss

Slew passes at every corner, so the ``eth_port:electrical`` row goes. Sign-off now reads
the same hold miss as the flow's own report, 0.0 ps apart.

After the second hold pass, the same command on the tree of this commit::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row eth_port:electrical: remove the row
   PASS  slack        45 of 45 items passed
   figures: period_ns=1 setup_slack_ns=0.004358 hold_slack_ns=0.003225

The electrical item left is the pending row of the tree it ran in, which this commit's
parent had already removed. A full sign-off with ``--record`` started on the database before
the second pass was stopped when the pass replaced it.

``signoff run signoff/eth_port.toml --record -j 4`` at 23efe4d, on the final database::

   PASS  bench        20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      (100% of all modules, 95% in control)
   PASS  slack        45 of 45 items passed    (setup +4.4 ps, hold +3.2 ps)
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS eth_port: 26 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels, goals, faults, record

Power 26.67 mW, static IR drop 0.42% (2.94 mV). The run took 62 minutes. It ran in a
worktree outside the checkout, so the lock comparison had no lock to read (N/A).

==========================  ==================  ==================
figure                      eth_port_eco_6      this run
==========================  ==================  ==================
slew, worst at FF           335.3 ps            under 320 ps
hold, FF                    +2.5 ps             +3.2 ps (-1.7 before the hold pass)
setup, SS                   +4.6 ps             +4.4 ps (stage)
core_clk skew with SRAM     46.7 ps             45.7 ps
==========================  ==================  ==================

``make measure MEASURE_LEVEL=eth_port FLOW_THREADS=2`` at a746327, on the final database
after the second hold pass: 40 of 40 at SS and 40 of 40 at FF (core_clk setup +12.7 ps at SS,
hold +3.2 ps at FF; skew over registers 40.1 ps at SS and 45.7 ps with the staging SRAM),
SLVT 12.0% of 35,563 cells, lane table 8 of 8 and unchanged by the pass
(``doc/lanes_eth_port.rst``).

``make scan-shift-eth_port SCAN_STAGE=final FLOW_THREADS=2`` at 3a8d713: 8 of 8 chains pass,
2,630 shift cycles.

Rebuild on a new machine
------------------------

The partition was built again from an empty build folder with ``make eth_port-final
FLOW_THREADS=8`` at 1cf6eb7 on a new machine. Every figure compared came out the same:
317 hold endpoints and 678 changed nets (34,543 routed again) in the ECO, 0 routing
violations, 46 buffers in the second hold pass, and a final stage report of setup +4.4 ps
and hold +3.2 ps at FF (+7.6 ps at SS). Sign-off was not run again on this build.
