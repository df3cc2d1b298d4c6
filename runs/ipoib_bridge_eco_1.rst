ipoib_bridge ECO 1: a routed hold ECO on the sixth GDS
======================================================

The sixth top GDS (run ``ipoib_bridge_final_6``) misses core_clk hold at FF by 16.0 ps in its
stage report, at ``u_seg_path.u_input.head_length[0]`` from ``s_axis_tkeep``, by 14.8 ps in flat
timing, and by 11.4 ps in sign-off on ``txs_index`` into ``u_port3``. The top repaired hold on
its global routes only (``grt_hold.tcl``), and detailed routing took back about 13 ps of it. The
partition's ECO (``eco.tcl``) routes every signal net again, which would take hours at the top.
This run adds a routed ECO stage for the top alone, ``flow/scripts/eco_top.tcl``, which takes
``9_route.odb`` to ``9_eco.odb``. The final stage of both levels now reads ``9_eco``.

The ECO was run by ``make -o build/eth_port/1_synth.v ipoib_bridge-final FLOW_THREADS=4`` on commit
e903350 with this change, in a build folder that held copies of the sixth GDS's top build and of
the partition build ``eth_port_eco_4`` with its final views, so every stamp before the ECO
matched. The partition's receive RTL changed in e903350, after ``eth_port_eco_4``, and ``-o``
kept make from synthesizing the partition again, so this GDS still holds the partition of
``eth_port_eco_4``. Four threads throughout, on a machine that ran other builds at the same time.

Stage
-----

The hold list comes from a session at FF on extracted parasitics, with ``scan_en`` free as on
global routes: endpoints under 5 ps of hold slack, and scan inputs under 3 ps. A session at SS
reads that session's SPEF and sizes chains of HB1xp67 at 12.5 ps of hold and 40 ps of setup a
buffer, the figures that ``grt_hold.tcl`` measured. An endpoint with the setup slack takes its
chain at its own pin. Otherwise each of its hold paths under the target takes a chain at the
nearest input pin back along it that has the setup slack, and every setup path through such a
pin must hold all the chains on it. The new cells are legalized with every other cell locked,
the nets whose pins changed lose their wires, and the global routes are updated incrementally.

For detailed routing, every other routed net is handed to the router as special wiring. Its wire
is detached and copied into special wires, and its guides are set aside. Both come back after
routing. The router then loads the changed nets alone and treats the rest as fixed shapes. The
access point catalog is cleared first, so the router works out the access of every pin again.
The stage checks that the held nets carry as many wire entries after routing as before.

Tries
-----

Four tries ran on the same database. The table gives what each changed and how it ended.

=====  =============================================  ================================================
try    routing and chains                             outcome
=====  =============================================  ================================================
1      routed nets kept as they were, so the          pin access took 12 min 24 s, and pass 0 was at
       router's first passes skip them                10% after 6 min 6 s with 28.5 GB in use and no
                                                      memory left on the machine, so it was stopped
2      other nets held as special wiring, router      ECO in 29.4 min (6.7 and 22.7), violations 150,
       stopped after pass 4                           36, 28, 19 and 17, final stage stopped
3      as 2, router stopped after pass 9, chains      ECO in 41.0 min, 11 violations, FF hold -14.5 ps
       on each endpoint's worst hold path only        at ``head_length[0]`` from ``s_axis_tkeep[60]``
4      as 3, a chain on each hold path of an          ECO in 39.2 min, 11 violations, FF hold +3.0 ps
       endpoint without setup slack
=====  =============================================  ================================================

Try 3 chose ``_144921_/A1`` for ``head_length[0]``, on its worst path from ``s_axis_tkeep[56]``.
The endpoint has 32 hold paths under 5 ps from ``s_axis_tkeep`` bits, and the next one stayed
at -14.5 ps. Try 4 is the committed stage. After the run its script changed only in comments
and in the name of one counter, and it was run once more on a copy of the partition's routed
database to check that it still runs.

Two trials on a copy of the partition's routed database, outside the flow, set the details of
the routing. With ten buffers added and the catalog of the routed database kept, the router's
database update stopped on SIGSEGV in ``dbITerm::setAccessPoint``; with the catalog cleared it
finished, and the 36,071 held nets carried 1,497,862 wire entries before and after. A second
``detailed_route`` in the same session, for the held nets that the remaining violations named,
stopped on ``DRT-0218 Guide is not connected to design for net net1469``, after ``DRT-0215``
(pin not covered by guide) on pins of that net, so the stage routes once.

Run
---

The stage log of try 4 reads::

   eco_top: 306 endpoints under 5.0 ps of hold slack at the fast corner, 349 scan inputs between 3.0 and 5.0 ps left, 440 s
   eco_top: hold at u_seg_path.u_input.head_length[0]$_DFF_P_/D (-16.0 ps, -12.6 ps of setup slack) taken at 11 pins on 32 paths: _144917_/B _144919_/A1 _144919_/B _144920_/A1 _144920_/B _144921_/A1 _144921_/B _144923_/A1 _144923_/B _144924_/A1 _144924_/B
   eco_top: 327 buffers at 317 pins, 5 endpoints taken back along their paths, 0 paths left for want of setup slack, 0 endpoints on held nets
   eco_top: 570 nets changed, 243 of them lose their wires
   eco_top: 144071 routed nets held as special wiring
   eco_top: 11 violations on the changed nets after detailed routing; 9_route_drc.rpt holds 7955, 9 of them on the changed nets, so 7957 remain
   eco_top: 0 antenna violations

The 306 endpoints are 214 data pins, 76 scan inputs, 14 pins of ``u_port3`` and 2 SRAM address
pins, 21 of them under 0 ps. Of the 317 pins, 307 took one buffer and 10 took two. The five
endpoints taken back along their paths are ``head_length[0]`` to ``[2]`` and ``entry_length[0]``
and ``[7]`` of ``seg_input``, with -12.6 to +5.3 ps of setup slack at SS.

The router's passes took the following times.

===========  ==========  ==============  ============
pass         elapsed     violations      memory
===========  ==========  ==============  ============
pin access   3 min 22 s                  10.3 GB
0            4 min 20 s  155             16.5 GB peak
1            6 min 8 s   37
2 to 5       50 s        29, 19, 17, 17
6            4 min 54 s  11              23.8 GB peak
7 and 8      2 min 57 s  11, 11
===========  ==========  ==============  ============

The router skipped pass 9. All 11 violations left are shorts on M2 and M3 between a changed net
and a held wire: five at the ``u_port3`` pins near (323, 209) um, six in the south strip and the
band under the partitions. The whole stage took 7 min 20 s for the hold list and 31 min 54 s for
the edits and routing. The final stage and both corner reports took 31 min after it.

Figures
-------

The stage corner reports (``final_slow.rpt``, ``final_fast.rpt``) and ``make measure-flat`` on the
final views of both levels give these figures against ``ipoib_bridge_final_6``.

=======================================  =====================  =====================
figure                                   final 6                ECO 1 (try 4)
=======================================  =====================  =====================
core_clk hold FF, top alone              -16.0 ps               +3.0 ps
core_clk hold SS, top alone              +1.3 ps                +12.2 ps
core_clk setup SS, top alone             -140.9 ps, -13,957.9   -140.9 ps, -13,929.6
                                         ps on 578 endpoints    ps on 575 endpoints
core_clk hold FF, flat                   -14.8 ps               +0.1 ps
core_clk hold SS, flat                   not recorded           +12.2 ps
core_clk setup SS, flat                  -140.9 ps (-16.1 ns)   -140.9 ps (-16.0 ns)
``txs_index`` into ``u_port3``, FF       -11.4 ps               +3.0 ps or more
transmit skew SS, window setup, hold     +7.8 to -44.9 ps,      +7.8 to -44.9 ps,
                                         3.8 ps, -2.9 ps        3.8 ps, -2.9 ps
transmit skew FF, window setup, hold     +11.3 to -24.0 ps,     +11.3 to -24.0 ps,
                                         0.3 ps, 18.0 ps        0.3 ps, 18.0 ps
routing violations                       7,955                  7,957 (see below)
design area                              100,323 um2            100,343 um2
=======================================  =====================  =====================

The ``txs_index`` figure of final 6 is sign-off's, and the ECO's hold list read -11.4 ps at
``u_port3/txs_index[6]`` on the routed database. A session outside the repository on the final
database of try 3, whose chains at ``u_port3`` are those of try 4, read +18.2, +19.0 and
+16.4 ps at ``txs_index[6]``, ``[4]`` and ``txs_len[1]``. The flat
session at SS passed 75 of 76 checks, all but the setup miss::

   FAIL  setup core_clk                                     -140.9    -15961.2   limit 0, alone: ipoib_bridge -140.9 -13929.6, eth_port met
   PASS  hold core_clk                                        12.2         0.0   limit 0, alone: ipoib_bridge 12.2, eth_port 11.5

The flat session at FF passed 76 of 76::

   PASS  setup core_clk                                      151.7         0.0   limit 0, alone: ipoib_bridge met, eth_port met
   PASS  hold core_clk                                         0.1         0.0   limit 0, alone: ipoib_bridge 3.0, eth_port 1.3

The transmit lanes did not move, since their nets are held since the tree stage and the ECO
leaves held nets alone. The forwarded clock trim (``match_forwarded.tcl``) gave the same result
as on final 6: 719 load pins over the slew limit, 169 drivers swapped, no option at FF.

What failed or went unchecked
-----------------------------

- The count of 7,957 routing violations is worked out, not measured. The router checks only
  shapes that touch the changed nets, so it found 11. The 9 violations that ``9_route_drc.rpt``
  gave on the changed nets went with their old wires, and the other 7,946 lie between held wires,
  which did not move. Shapes of held nets against the pins of the new cells are not checked by
  the router, since both are fixed in its view. No DRC deck and no LVS ran on this GDS.
- Flat hold at FF is met by 0.1 ps only, against 3.0 ps for the top alone. A flat session of
  the same views, outside the repository, placed it at ``u_port3``'s
  ``u_tx_path.u_staging_ctrl.queue[1][51]`` from the top's ``txs_data[12]``, a path across the
  boundary that the top alone times against the partition's view. The next paths read 0.8 and
  1.2 ps on the same queue.
- The stage stays under the 40 minute target by 46 s on this run. Try 3 took 41.0 min with the
  same routing, and passes 7 and 8 removed no violation in either.
- Hold was listed with ``scan_en`` free, but the corner reports and the flat check time the
  functional mode alone. Shift mode was not timed.
- The ECO repairs hold only. Setup at SS (-140.9 ps), the transmit output hold at SS (-2.9 ps on
  held lane nets) and the routing violations of final 6 stay open as before.
- ``make measure`` was not run in full: its clock, lane and cell share checks were left out.
  Sign-off was not run on this GDS.
