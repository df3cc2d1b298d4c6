ipoib_bridge detailed route 1: two passes on route 5
====================================================

The first detailed route of the top (``flow/scripts/route_detail.tcl``) takes the database of
global route 5 (``ipoib_bridge_route_global_3``), with its 1,973 units of overflow, and stops
after the router's passes 0 and 1 (``DRT_END_ITER_ipoib_bridge=1``, which counts from pass 0),
so that the first pass reaches a GDS and sign-off. Signals on M2 to M7, clocks on M4 to M7,
twelve threads.

Run
---

Pin access took 7.6 minutes and each pass about 43 minutes, 1 h 35 min in all, with a peak
of 31.2 GB::

   [INFO DRT-0199]   Number of violations = 51010.
   [INFO DRT-0267] cpu time = 07:30:40, elapsed time = 00:42:12, memory = 25339.76 (MB), peak = 30035.52 (MB)
   [INFO DRT-0199]   Number of violations = 7100.
   [INFO DRT-0267] cpu time = 07:42:35, elapsed time = 00:43:19, memory = 25717.79 (MB), peak = 31196.68 (MB)
   route_detail: 7100 violations after detailed routing
   route_detail: 0 antenna violations

The wires total 1,788,371 um, with 1,655,345 vias.

Violations left
---------------

The following table gives the 7,100 violations by type, from ``9_route_drc.rpt``.

=========================  =======
Type                       Count
=========================  =======
End-of-line keep-out       3,087
Metal spacing              1,349
Recheck                    1,214
End-of-line spacing        688
Short                      510
Cut spacing                244
Cut short                  7
Corner spacing             1
=========================  =======

By layer, M2 holds 3,711, M3 1,973, M4 846 and M1 232. By height, 2,902 lie below y = 75 um
(the south strip and the bank row's south edge) and 4,002 between y = 125 and 200 um, in the
north strip under the partitions, where global route 5 left its overflow. The rest of the die
has about 200.

The router had not converged: the second pass removed 86% of the first pass's violations.
Its further passes, and global routing with less overflow so that they have less to do, are
the next steps. The database goes on to the final stage as it is, and sign-off reads the
violations in its routing and DRC checks.
