ipoib_bridge final 3: the spine in columns to a GDS, as a first pass
====================================================================

Trial 2 of ``ipoib_bridge_cts_9`` (the spine in columns, commit ``3c4832f``) taken on from its
global route to a GDS in the same snapshot: detailed route passes 0 and 1 on eleven threads,
the final stage (forwarded clock trim in three one-corner sessions, fill, extraction), the
GDS merge with the partition's ``final.gds`` of ``eth_port_eco_3``, the corner reports and
``make measure``. The placement is that of ``ipoib_bridge_final_2``, and every stage from the
tree on timed the partition by its final views. Figures at SS unless marked.

Stages
------

=====================  ==========  ====================================================================
stage                  ended       figures
=====================  ==========  ====================================================================
clock tree             10:04       partition pins 233.9 to 276.9 ps; insertion 556.4 ps, spread over
                                   both levels 87.9 ps (estimate); 2,072 balance and 4,625 hold buffers
global route           10:50       overflow 1,839 (M2 491, M4 620, M6 688; vertical 40); no setup repair
detailed route         12:18       passes 0 and 1, 1 h 28 min on eleven threads, peak 32.2 GB;
                                   57,505 violations after pass 0, 8,919 after pass 1
final                  12:39       slew trim: 1,038 load pins over the limit, 270 drivers swapped,
                                   597 over after
GDS, corner reports    12:54       ``final.gds`` 349 MB
=====================  ==========  ====================================================================

Detailed route violations by layer after pass 1: M2 4,506, M3 2,446, M4 1,237, M1 264, V3 194,
M5 99, V4 94, M6 37, V5 24, V2 17, V6 1 (8,919; ``ipoib_bridge_final_2`` left 9,117). The kinds
are those of final 2: end-of-line keep-out (3,947), metal spacing (1,837), shorts (807).

Corner reports on the final SPEF, one corner a session (``report_corner.tcl``):

=====================================  ===================  ===================  ===================
figure                                 final 2, SS          final 3, SS          final 3, FF
=====================================  ===================  ===================  ===================
core_clk setup                         -332.8 ps (2,499),   -311.0 ps (2,767),   met
                                       TNS -136.7 ns        TNS -128.5 ns
core_clk hold                          -21.5 ps             -60.3 ps             -65.8 ps
core_clk latency over the top's sinks  456.1 to 690.9 ps    372.0 to 529.7 ps    252.2 to 371.1 ps
transmit lanes, worst setup / hold     met / -6.0 ps        met / -6.0 ps        -0.4 ps / met
pclk hold                              not read             +44.4 ps             +15.3 ps
=====================================  ===================  ===================  ===================

The latency row is ``report_clock_latency`` over the top's own sinks (registers and SRAM
clock pins); the partitions' registers come in ``make measure`` below.

Own checks
----------

``make measure -j4 FLOW_THREADS=3`` in the snapshot, on the final netlists and SPEFs of both
levels: slow session 138 passed, 10 failed; fast session 145 passed, 3 failed; cell share 1
and 1 passed; lane table 32 passed, 0 failed (``doc/lanes_ipoib_bridge.rst``, regenerated).
The scan shift was not run on this netlist.

=====================================  ==============  =====================================
Check                                  Limit           Result (final 2 in brackets)
=====================================  ==============  =====================================
core_clk setup, flat, SS               >= 0            -311.0 ps (-332.8), as the top alone
core_clk hold, flat, SS / FF           >= 0            -60.3 / -65.8 ps (-20.9 / -27.7); the
                                                       partition alone +14.0 / +1.1 ps
transmit lane hold, flat, SS           >= 0            -3.0 ps worst, 6 lanes fail (-3.0, 6);
                                                       the top alone -6.0 ps
core_clk insertion, SS / FF            <= 595 ps       570.1 / 424.0 ps (692.4 / not read):
                                                       **met**
core_clk skew over registers, SS / FF  <= 100 ps       119.6 / 120.2 ps (166.6 / 156.4)
core_clk skew with SRAMs, SS / FF      <= 100 ps       141.3 / 137.7 ps
top registers, SS                                      450.5 to 551.2 ps, mean 484.2 ps
partition registers, SS                                means 514.7, 513.7, 513.1 and 542.9 ps
                                                       (u_port0 to u_port3), each spanning
                                                       about 40 ps; u_port3 ends at 570.1 ps
receive lane insertion, SS / FF        <= 150 ps       142.5 to 147.1 / 93.3 to 96.4 ps
receive capture spread, SS             <= 25 ps        2.7 to 4.7 ps
other domains' skew, SS                <= 80 ps        43.1 ps worst (pclk)
SLVT share                             <= 28%          10.0% of 136,735 cells
transmit skew, hand-off table          within 50 ps    -45.0 to +5.5 ps (SS), -28.9 to +8.5
                                                       ps (FF)
=====================================  ==============  =====================================

Reading
-------

- The core_clk insertion limit is met on a routed top for the first time: 570.1 ps at SS,
  with the latest sinks in ``u_port3``. At the tree stage ``u_port3``'s pin came 49.5 ps
  after its target, since nothing ahead of a late pin is taken away; its registers end
  30 ps after the other partitions' here.
- Skew is 119.6 ps over registers, from the top's earliest registers (450.5 ps) to
  ``u_port3``'s latest (570.1 ps). The top's registers span 100.7 ps alone, against 55.0 ps
  at the tree stage (475.0 to 530.0 ps, estimate).
- Hold is worse than on final 2: -60.3 ps at SS and -65.8 ps at FF (flat, 2,134 ns of
  negative slack in all at FF). Before detailed routing, trial 2's worst hold at FF on global
  routes (-59.0 ps) was a flop clocked through ``clock_gate_875_split_5``, whose two-load net
  had a slew of 226 ps and 75 ps of wire delay at the pin (``report_checks`` on
  ``8_grt.odb`` at FF). The routed paths were not read. No stage of the top repairs hold
  after the tree.
- Setup -311.0 ps at SS: not read in this run; no stage repairs setup after the tree in
  the first pass.
- Sign-off was not run on this GDS.
