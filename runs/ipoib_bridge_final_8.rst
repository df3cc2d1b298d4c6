ipoib_bridge eighth GDS on the flush-queue RTL (final 8)
========================================================

Built by ``make ipoib_bridge-final FLOW_THREADS=8`` at 23efe4d (RTL of 73255dd), from
synthesis, against the final views of ``eth_port_eco_7``, with the routed hold ECO stage
(``eco_top.tcl``) and extraction with the kit's via resistances (40430c3). A first start
against the partition's views before its second hold pass was stopped at the tree stage.
The restart reproduced the same floorplan, so placement and the tree were kept. Detailed
routing was cut once by the end of a session and started again from its global routes with
the same command. It then took 2 h 5 min on eight threads, and the ECO stage 25 min.

========================================  ====================  ====================
figure                                    final 7 (58d29c2)     final 8 (73255dd)
========================================  ====================  ====================
synthesis, cells and chip area            114,564, 71,919 um2   120,108, 72,694 um2
placement, core_clk setup (SS, ideal)     -16.1 ps              -30.6 ps
tree stage, setup SS after repair         -81.9 ps              -80.1 ps
global route overflow                     889                   1,242 (M2 302, M4 389, M6 538)
global route setup, then grt_setup        -258.2, -71.8 ps      -176.3, -62.5 ps
hold buffers on global routes             504 for 456 ends      594 for 490 ends
detailed route, passes 0 and 1            53,476, 7,468         55,495, 8,294
routed hold at FF before the ECO stage    (no ECO stage)        -6.4 ps, 117 ends under 5 ps
ECO stage                                 (none)                117 buffers, 1 violation left
final, core_clk setup SS (stage report)   -63.4 ps, 501 ends    -83.7 ps, 363 ends, -6.9 ns
final, core_clk hold FF, SS               -12.4, +5.4 ps        -2.1, -0.3 ps
========================================  ====================  ====================

The final stage reports of final 7 were extracted without via resistance, so its -63.4 ps
reads a few ps better than the same layout would now. The synthesis grew by the flush queue
of one entry per page (73255dd).

``make measure FLOW_THREADS=3`` at d72f7fd, flat across the hierarchy::

   SS  FAIL  setup core_clk   -88.7 ps  (-8.0 ns)   alone: ipoib_bridge -83.7, eth_port met
   SS  FAIL  hold core_clk     -0.3 ps               alone: ipoib_bridge -0.3, eth_port 17.6
   SS  PASS  core_clk insertion 509.8 ps, skew 83.5 ps over 59,059 registers, 99.0 ps with SRAMs
   FF  PASS  setup core_clk   +166.5 ps
   FF  FAIL  hold core_clk     -2.1 ps  (one endpoint) alone: ipoib_bridge -2.1, eth_port 3.2
   FF  PASS  core_clk insertion 370.6 ps, skew 78.2 ps, 95.3 ps with SRAMs
   146 passed, 2 failed (SS); 147 passed, 1 failed (FF)
   SLVT 10.7% of 145,678 cells; utilization 73.7%
   lane table 32 passed, 0 failed

Every receive lane meets its insertion (142.9 to 147.3 ps at SS, 93.9 to 97.6 ps at FF) and
capture spread (3.5 to 5.1 ps), and the transmit data-to-clock skew lies within -40.3 to
+5.9 ps at SS and -22.3 to +6.1 ps at FF (``doc/lanes_ipoib_bridge.rst``). Flat timing
passes every forwarded-clock check, the transmit window's hold included (at least 1.7 ps at
SS), though the top's own stage report reads down to -2.2 ps there.

Against the figures stated before the page store repair (-124.7 ps setup at SS and -8.4 ps
hold at FF, fifth GDS), this GDS reads -88.7 ps and -2.1 ps flat. The skew over registers
(83.5 ps) is now under its limit of 100 ps (103.2 ps on the sixth GDS). Setup, hold and the
routing violations remain open.

``make scan-shift-ipoib_bridge SCAN_STAGE=final FLOW_THREADS=3`` at 14aa6a3, on the final
netlists of both levels::

   scan shift bench: 36 chains, longest 10192 flops, 10448 cycles
   scan shift: 36 of 36 chains pass, 10448 shift cycles
   scan shift ipoib_bridge: PASS

The one hold miss at FF in the top's own timing of the final database is a scan input,
``u_seg_path.g_port[1].u_port_out.txs_keep[4]`` SI from ``g_port[0].txs_data[105]``
(-2.06 ps). The ECO stage had listed scan inputs against a target of 3 ps on the detailed
route, before its own buffers were routed, and left this one above it.

Sign-off
--------

``signoff run signoff/ipoib_bridge.toml --record -j 12`` was started on this database from
the tree of d72f7fd. The machine stopped after about two hours, before the checks ``drc``,
``ir``, ``routing``, ``macros``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``levels``, ``goals`` and ``faults`` had reported, so the run has no verdict and wrote no
row to ``runs/signoff.csv``. Its log was lost with the machine, and the results below are
those it had printed by then.

=============  ===========  ===============================================================
check          result       figures
=============  ===========  ===============================================================
14 checks      pass         lock, design, bench (36 of 36 items), structure, equiv,
                            coverage, placement, rtl, mutants, crossings, grid, power,
                            parasitics and corners
size           open         1.1272e+05 logic cells against 57,000
gatesim        fail         23 of 24 runs; the final netlist's ``lossless`` (seeds 1 to 3,
                            ones start) gave no verdict within 20 minutes
electrical     open         102 load pins over 320 ps at SS and FF, 74 at TT (worst 693 ps,
                            ``_125731_/A1``)
slack          open         39 of 45 checks; setup -83.7 ps at SS (363 of 63,915 ends,
                            -7.03 ns); hold -2.06 ps at FF and -0.25 ps at SS, one scan
                            input each; output hold -2.2 ps at SS on 77 of 1,227
                            ``tx_data`` ports
lvs            open         304 shorts
antenna,       n/a          not configured for this level
rebuilt,
frozen
=============  ===========  ===============================================================

The sign-off setup and FF hold agree with the final stage report. The FF hold miss comes
from the flow's last step: ``match_forwarded.tcl`` swapped slew drivers to SLVT after the
routed hold ECO, and one of them sped up the scan path into ``txs_keep[4]``. Commit 1cf6eb7 moves
that swap into a stage of its own (``9_slew``) ahead of a second routed hold pass
(``9_hold``), which no build has yet completed.
