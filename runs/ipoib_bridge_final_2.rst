ipoib_bridge final 2: the current flow to a GDS, as a first pass
================================================================

The top's stages from the floorplan on, from the scripts of commit ``bf11d45`` (south spine,
lane pin buffers, renamed memory flops, forwarded clock trim at both corners), run one by one
in a snapshot of the working tree on a new machine, seven threads to global route, eleven in
detailed route. The synthesized netlist is the one that ``make ipoib_bridge-synth`` built in
the main build on the same commit (112,371 cells, as ``ipoib_bridge_synth_4``).

Partition views
---------------

The partition was rebuilt in the same session (``eth_port_eco_3``), and its final views were
not ready when the top's floorplan had to start. The top's stages from the floorplan to
detailed route therefore timed the partition by views written from the partition's global
route database, one corner a session, with global-route parasitics
(``estimate_parasitics -global_routing``); their abstract obstructs M1 to M6 over the whole
block, as the routed abstract does. The core_clk insertion that this view gives the tree is
296.0 ps, against 279.4 ps (SS clock tree path) in the routed views of ``eth_port_eco_2``.
``make ipoib_bridge-final`` times every stage by the routed views, so a rebuild through make
differs from this run in its timing repairs. The final stage and the sign-off below took the
partition's final views and ``final.gds`` where the text says so.

Stages
------

=====================  ==========  ====================================================================
stage                  ended       figures
=====================  ==========  ====================================================================
floorplan, scan, pdn   02:53       1,192 lane pin buffers; utilization 68.8% after the floorplan
global placement       03:15       22 min (seven threads)
detailed placement     03:21       123,668 cells; core_clk -50.6 ps at SS (10 endpoints), ideal clocks
clock tree             03:50       taps 354.1 to 357.7 ps; partition insertion 296.0 ps from the view;
                                   window balance 1,781 buffers; insertion 653.7 ps, spread over
                                   both levels 105.0 ps (estimate); 4,970 hold buffers
global route           04:28       five rip-up passes, overflow 1,870 (M2 424, M4 608, M6 802; M3 4,
                                   M5 25, M7 7); no setup repair
detailed route         06:30       passes 0 and 1, 1 h 53 min on eleven threads, peak 33.4 GB;
                                   57,338 violations after pass 0, 9,117 after pass 1
=====================  ==========  ====================================================================

Corner reports (``report_corner.tcl``, one corner a session):

=====================================  ===================  ===================
figure                                 SS                   FF
=====================================  ===================  ===================
tree, placement parasitics: setup      -84.8 ps (360)       met
tree, placement parasitics: hold       +4.9 ps              +1.7 ps
tree: core_clk register latency        480.0 to 632.2 ps    not read
global route: setup                    -286.7 ps (2,246),   met
                                       TNS -111.0 ns
global route: hold                     -31.8 ps             -26.9 ps
global route: register latency         480.1 to 705.6 ps    329.2 to 502.0 ps
=====================================  ===================  ===================

The transmit lane rows at the top read -10.4 ps setup on lane 0 and -14.4 ps hold on lane 1 of
every port at SS; these come from the global-route views, which are written before the
partition's forwarded clock trim.

Reading
-------

- Spine. Arrivals along the trunk and spine on placement parasitics at SS (from
  ``7_cts.odb``): corner pin to ``clock_trunk_0`` 10.2 ps; each BUFx24 stage takes about 30 ps
  in the cell and 15 to 20 ps in its 90 to 105 um of M5 wire. The east partitions are reached
  through ``clock_trunk_0`` to ``_2`` along the south edge (184.7 um), ``clock_spine_0`` 3 um
  further, the south-east buffer at 278.4 um, one stage north at 105.8 um, the arm at
  208.7 um and a BUFx16f tap beside each partition pin: eight stages, 354 to 358 ps at the
  pins. The west partitions go the same depth, since their spine turns back west from the
  trunk's east end. With 296 ps inside the partition, its registers sit at 650 to 654 ps,
  59 ps over the 595 ps limit, and the window balance then delays the top's registers to
  547 to 623 ps to keep the spread near 100 ps. The limit can be met only with taps at about
  270 ps or a faster partition tree; ``clock_spine_0`` alone costs about 30 ps.
- Global route: the overflow lies on the horizontal layers (M2, M4, M6); the vertical layers
  are nearly free and M7 is 4% used. The latest register moves from 632.2 ps (tree estimate)
  to 705.6 ps on global-route parasitics, as in ``ipoib_bridge_cts_8``.
- Detailed route: 4,003 end-of-line keep-out, 1,858 metal spacing, 840 end-of-line spacing,
  816 shorts and 402 cut spacing violations, 4,244 of them on M2, 2,629 on M3 and 1,367 on
  M4. They lie in two bands: y 0 to 60 um (the south strip, about 3,300) and y 140 to 200 um
  (under the partitions, about 4,800, of which 1,967 in x 100 to 150 um, over the second
  pair's channel), the bands where global routing overflowed.

Final stage
-----------

The top's forwarded clock trim has no lane chain to trim, and its slew trim reads::

   match: 1106 load pins over the slew limit, 262 drivers swapped, 720 over after

The merged GDS (``stream_gds.py``) holds 213 cells, the three SRAM masters as black boxes, and
takes the partition's ``final.gds`` of ``eth_port_eco_3``. Its abstract differs from the
global-route view that the top was routed against only in the start of the obstruction on
each layer (x 1.105 um instead of 1.2 um).

Corner reports on the final SPEF, one corner a session, with the partition's final views:

=====================================  ===================  ===================
figure                                 SS                   FF
=====================================  ===================  ===================
core_clk setup                         -332.8 ps (2,499),   met
                                       TNS -136.7 ns
core_clk hold                          -21.5 ps             -27.7 ps
core_clk register latency              456.1 to 690.9 ps    314.3 to 473.6 ps
transmit lanes, setup                  met                  -0.4 ps (3 endpoints)
transmit lanes, hold                   -6.0 ps              met
receive lanes, insertion to capture    29.7 to 31.7 ps from the partition pin
=====================================  ===================  ===================

The transmit lanes alone read at least +3.2 ps at both corners in the partition's sign-off
(``eth_port_eco_3``); at the top each tx_data and tx_fclk pin passes a BUFx4f of the lane pin
strip (commit ``4d2ded4``) and its wire to the north edge, which the forwarded clock trim does
not see.

Own checks
----------

``scripts/scan_shift.sh ipoib_bridge`` on the final netlists of both levels: 36 of 36 chains
pass, 9,908 shift cycles. ``make measure`` in the snapshot, on the final netlists and SPEFs of
both levels: slow session 137 passed, 11 failed; fast session 145 passed, 3 failed; cell share
1 and 1 passed; lane table 32 passed, 0 failed (``doc/lanes_ipoib_bridge.rst``).

=====================================  ==============  =====================================
Check                                  Limit           Result
=====================================  ==============  =====================================
core_clk setup, flat, SS               >= 0            -332.8 ps (fail), as the top alone
core_clk hold, flat, SS / FF           >= 0            -20.9 / -27.7 ps (fail)
transmit lane hold, flat, SS           >= 0            -3.0 ps worst (fail on 6 lanes); the
                                                       top alone -6.0 ps, the partition +4.4
core_clk insertion, SS                 <= 595 ps       692.4 ps (fail)
core_clk skew over registers, SS / FF  <= 100 ps       166.6 / 156.4 ps (fail)
top registers, SS                                      525.7 to 690.9 ps, mean 605.0 ps
partition registers, SS                                means 620.6 to 665.1 ps by partition
SRAM clock pins, SS                                    545.4 to 602.2 ps (top), about 20 ps
                                                       before their level's mean (partitions)
Receive lane insertion, SS / FF        <= 150 ps       142.5 to 147.1 / 93.3 to 96.3 ps
Receive capture spread, SS             <= 25 ps        2.7 to 4.7 ps
Other domains' skew, SS                <= 80 ps        43.1 ps worst (pclk)
SLVT share                             <= 28%          9.7% of 136,777 cells
Transmit skew, hand-off table          within 50 ps    -45.0 to +5.6 ps (SS), -28.9 to +8.5 ps
                                                       (FF)
=====================================  ==============  =====================================

The partition means differ by 44.5 ps although the four taps were within 3.6 ps at the tree
stage: the routed spine arms and taps are not equal, which the estimate did not show. Not
read further.

Sign-off
--------

A first run with ``--only logic,layout,timing,lvs`` (``-j 6``) was lost with its session after
the structure, equiv, placement, rtl, crossings and grid checks. The full run followed in the
next session: ``signoff run signoff/ipoib_bridge.toml -D build=<snapshot build> -j 8`` with its
own ``--out``, every check in both modes (``func`` and ``shift``), from the working tree of
commit ``7f26699`` (the GDS and netlists of this run; the sign-off files as committed). Each
mode's timing audit at SS ran for about 90 minutes on one thread; the whole run took
5 h 33 min (19,996 s to the routing verdict).

================  =======  ===========================================================
Check             Verdict  Figure or reason
================  =======  ===========================================================
lock              PASS     2 of 2
size              OPEN     105,570 logic cells against 57,000 (``ipoib_bridge:size``)
structure         PASS     7 of 7
design            PASS     14 of 14
bench             PASS     35 of 35
equiv             PASS     6 of 6, final netlist against the synthesized one
coverage          PASS     3 of 3
rtl               PASS     7 of 7; 3 of 92,884 compare points by 20,000 random cycles
gatesim           PASS     22 of 22
crossings         PASS     8 of 8
mutants           PASS     2 of 2
grid              PASS     7 of 7
drc               OPEN     12 rules broken in 289 sampled windows of 1,443: M4 bends 170,
                           M4 spacing 144 and 246, V4 36, V5 15, V3 5 and 14, M5 14, M6 10,
                           M3 width 2, M5 bends 2, V6 1 (``ipoib_bridge:drc``)
lvs               OPEN     344 shorts, traced from the GDS's metal to the cells' pins
                           (``ipoib_bridge:lvs``)
placement         PASS     4 of 4
parasitics        PASS     3 of 3
electrical        OPEN     slew: 367 pins over 320 ps at SS in each mode, 243 at TT, 250 at
                           FF; worst 793 ps (``ipoib_bridge:electrical``)
slack             OPEN     setup -332.8 ps SS, -75.4 ps TT; hold -20.9 SS, -17.6 TT, -27.7
                           FF in func, -44.9 ps FF in shift; output hold -6.0 ps SS (230),
                           output setup -0.4 ps FF (3) (``ipoib_bridge:slack``)
corners           PASS     11 of 11
power             PASS     24 of 24; SRAM power from Liberty only, an estimate
exceptions        FAIL     one of 17 exceptions matches no path in any mode: the shift
                           SDC's hold false path from core_clk to pclk
constrained       PASS     19 of 19
clocks            FAIL     clock slew at TT over 60 ps on 2,004 of 29,074 pins, both
                           modes (worst 119.3 ps); port skew 72.5 ps SS, 57.3 ps TT against
                           50 on ``u_page_store.u_output.stat_m_datagram``
sdc               PASS     41 of 41
ir                FAIL     static drop 4.11% on VDD (28.8 mV, at ``clock_spine_0`` on the
                           south edge) and 7.58% on VSS (53.1 mV, at
                           ``u_header_pipeline.u_state3.u_macro``) against 2%
macros            FAIL     18 of 19: the partition's abstract that the top was placed on
                           (written from its global-route database) differs from its final
                           abstract in 12 items
routing           OPEN     4 of 33: the detailed router's open violations, read from the GDS
                           (end-of-line keep-out 2,619 on M2, 754 on M4, 514 on M3; cut
                           spacing 248 on V3, 117 on V4, and more; ``ipoib_bridge:routing``)
levels            PASS     1 of 1
goals             PASS     1 of 1
record            ERROR    runs/signoff.csv has no row for ipoib_bridge: this run was not
                           made with ``--record``
================  =======  ===========================================================

The verdict line::

   SIGNOFF FAIL ipoib_bridge (not signed off): 19 passed; failed: macros, ir, clocks,
   exceptions, record; open: size, routing, drc, lvs, slack, electrical; not applicable:
   frozen, antenna, rebuilt, faults

and its figures: power 258.59 mW, setup slack -0.333 ns, hold slack -0.045 ns, 126,510 timed
endpoints, wire length 1.809 m, cell area 21,871 um2 (the top's own cells), die area
140,580 um2.

After this run, the shift SDC leaves out the exception that matched no path, and
``ipoib_bridge:clocks``, ``ipoib_bridge:ir``, ``ipoib_bridge:macros`` and
``ipoib_bridge:record`` list the other new failures; none of these changes has been through
sign-off yet. The CI step's early top run (``signoff run --early`` on the synthesized
netlist, with the placed partition views), run locally with the changed shift SDC, passed its
four checks, exceptions 3 of 3 with 16 exceptions.
