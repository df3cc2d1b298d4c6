ipoib_bridge global route 1: horizontal overflow on tree 4
==========================================================

The global routing stage (``flow/scripts/route_global.tcl``) was run for the first time on the
top, on the database of ``ipoib_bridge_cts_4`` (placement 5, RTL state ``3006b1950a8a``,
137,493 cells, die 369.8 x 347.8 um), with partition views whose forwarded clock arcs were
rewritten by ``forwarded_arcs.py``. Layers M2 to M7 for signals and M4 to M7 for clocks, with
the stage's adjustment of 0.25 (0.5 on M2). Four threads.

Runs
----

1. The stage as it was: the router reported overflow after its first routing and spent its
   extra iterations, about 1.4 minutes each, without printing the overflow. Stopped after about
   35 extra iterations (70 minutes). A side session with three iterations went on to drop the
   double-spacing rule of congested clock nets one at a time (GRT-0273, 599 nets in 35
   minutes), which the stage would have met after its 50. The tree builder gives that rule to
   every net it was handed, which at the top are the outputs of the 1,840 clock gates, most of
   which drive their flops directly.
2. With the rule taken off every clock net that reaches a register, SRAM or partition
   (1,840 nets, now in the stage), the router still reported overflow and its iterations slowed
   to about 4 minutes each. Stopped at extra iteration 9 of 50, after 40 minutes.
3. A probe session (rules removed, no congestion iterations, ``-allow_congestion``) gave the
   overflow and its map in 20 minutes.

Overflow
--------

The probe's final congestion report:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              880391        464975           52.81%            17 /  0 / 79096
   M3             1844175        646755           35.07%             1 /  9 / 1644
   M4             1409582        895760           63.55%            31 /  1 / 202513
   M5             1613906        327809           20.31%             1 / 10 / 1643
   M6             1258717        738376           58.66%            15 /  1 / 31115
   M7             1260583         47602            3.78%             0 /  6 / 89
   Total          8267354       3121277           37.75%            65 / 27 / 316100

Overflow by 25 um square (x across, y up; the bank row stands from y 51.4, the partitions from
about y 186; rows 225 to 300 are empty):

::

   y\x     0    25    50    75   100   125   150   175   200   225   250   275   300   325
    325   528  1323  1229   413   854   140     0   603   851     0     0   727   737     0
    200     0     0     0     3    61    65    54     8    12     8    12     0     0     0
    175     0   177   210   322  1449  1216  1179   810  1120   664   282   167     7     0
    150     0     6    13    42   321  1114  1080  1643  1815   314    24     2     0     0
    125     0     0     6    18    94   406   694   884   816   100     9     5     2     0
    100     0     0   319   395   883   474  2508  1666  2117    86   273   207   138     0
     75     0     0   594   504   785   165  1621  1279  1458   367   891   384   221     0
     50     0     0   369   312   459    93   475   395   557   383   440   108    81     4

Diagnosis
---------

Nearly all overflow is on the horizontal layers, while M5 and M7 stay almost unused. Drawn over
the macros (``doc/images/ipoib_bridge_congestion.png``, by ``scripts/congestion_picture.py``
from the probe's report), it lies on macros, not in the open logic area:

- Over the five header pipeline memories, tall macros 12 um apart in the middle of the north
  strip, and over the middle bank pair. An SRAM blocks M1 to M4, so a wire that crosses one
  from east to west has only M6, and the memories' comb cuts the strip's centre, where the
  page store and header pipeline join east and west. These are the worst cells of the map.
- Along the south edges of the two middle partitions, where their core-side pins are. The top
  has only M7 over a partition, so every horizontal step toward a pin must happen below its edge.
- Along the north edges of the partitions, from the receive lane inputs. The floorplan stands
  each lane pin straight above its partition pin, but placement's ``buffer_ports -inputs`` gives
  each one a port buffer in the logic area below, so every lane net runs down past the
  partition and back up. The partition buffers its own inputs, so the top's buffers add nothing
  (the transmit side was already left out for its matched buffers).

The top's own logic is also about twice its planned size (listed as ``ipoib_bridge:size``), and
the core height is set from the synthesized cell area at 58%: 16,968 um2 at the floorplan,
against about 22,350 um2 after repair and the tree.

The binned map and the picture are drawn from the congestion report, which keeps only the
router's first 10,000 markers of a kind, so they show where the overflow lies but not all of
it; the layer totals above are the router's own. ``scripts/route_probe.tcl`` reads every
routing cell instead (run ``ipoib_bridge_global_place_3``).

Action
------

The clock rule change is kept in the stage. The stage can now go on past overflow
(``GRT_ALLOW_CONGESTION_ipoib_bridge=1``) and the detailed router can stop after a set number of
passes (``DRT_END_ITER_ipoib_bridge``), both off by default, but with this overflow a detailed
route would not finish within a session, so none was started. The floorplan and placement are
taken up again at global placement with a probe like the one above: the header memories out of
the strip's centre, no port buffers on the receive lanes, and room for the logic.

Not run: repair at global routing, the stage's reports, detailed routing, GDS, sign-off and the
own scripts at the top.
