ipoib_bridge cts 9: the spine in columns
=========================================

The top's clock tree stage and global route on the detailed placement of
``ipoib_bridge_final_2`` (``6_place.odb``, commit ``bf11d45``), with the partition's final views
of ``eth_port_eco_3``, in snapshots of the working tree, seven threads. Two trials of
``cts_top.tcl``: the first with a stage of its own halfway along the east branch, the second
(commit ``3c4832f``) without. Both went through global route; figures at SS unless marked.

Diagnosis
---------

The tree of ``ipoib_bridge_final_2`` put the partition pins at 354.1 to 357.7 ps on the
estimate; with the partition's 279.5 ps inside (its final view), its registers sat at about
635 ps against the 595 ps limit, and the window balance then delayed the top's registers to
the same height. The routed database put the pins at 351.5 to 395.0 ps. Both readings come
from ``scripts/clock_probe.tcl`` on ``7_cts.odb`` (placement parasitics) and ``final.odb``
(its SPEF), compared by ``scripts/clock_compare.py``::

   stage                                    x      y   before   after  growth
   clock_trunk_236934                      184.7    3.2    130.9   117.2   -13.7
   clock_spine_036936                      187.7    3.2    161.7   146.7   -15.0
   clock_spine_south_west36937              90.9    3.2    214.7   201.3   -13.4
   clock_spine_west36940                    90.9  208.7    321.4   321.2    -0.2
   clock_tap_u_port136944                  137.8  208.7    354.3   393.8   +39.5
   clock_spine_east36942                   278.4  208.7    318.3   316.9    -1.4
   clock_tap_u_port336946                  325.3  208.7    351.2   364.4   +13.2

- Eight BUFx24 stages reached the eastern pins (530 um of wire), and the western pins went
  the same depth, since their branch turned back west from the trunk's east end.
- The arms along the partitions' south edge took 13 to 40 ps more routed than estimated
  (47 um each): they lie in the band where the horizontal layers overflow.
- ``scripts/repeater_probe.tcl`` timed chains of six equal stages on the placement
  estimate at SS (``diag`` excerpt below). BUFx24 is slower a um than the smaller buffers:
  its input loads the stage ahead of it.

::

   repeater M5 BUFx24_ASAP7_75t_SL      90 um    52.3 ps  0.581 ps/um  slew   52.7 ps
   repeater M5 BUFx24_ASAP7_75t_SL     120 um    63.7 ps  0.531 ps/um  slew   78.1 ps
   repeater M5 BUFx16f_ASAP7_75t_SL     90 um    44.4 ps  0.494 ps/um  slew   51.3 ps
   repeater M5 BUFx12f_ASAP7_75t_SL     90 um    41.2 ps  0.458 ps/um  slew   52.1 ps
   repeater M5 BUFx12f_ASAP7_75t_SL    120 um    53.2 ps  0.443 ps/um  slew   79.1 ps
   repeater M5 BUFx10_ASAP7_75t_SL      90 um    48.5 ps  0.539 ps/um  slew   50.8 ps
   repeater M5 BUFx6f_ASAP7_75t_SL      90 um    45.3 ps  0.503 ps/um  slew   56.1 ps
   repeater M7 BUFx12f_ASAP7_75t_SL    120 um    41.8 ps  0.348 ps/um  slew   52.5 ps

Change
------

- Each partition pin gets a column of its own at the pin's x. The column runs from the south
  edge straight north through the 20 um gap between two bank pairs, two BUFx12f stages
  105 um apart, to a BUFx12f tap beside the pin. There are no arms under the partitions.
- The western columns leave the trunk's first and second nets where these pass below them.
  The eastern columns leave one BUFx12f branch beside the trunk's third stage, which drives
  both their first stages, 44 and 138 um away.
- The trunk is BUFx6f while the tree builder runs, a size that it does not use, and becomes
  BUFx12f once the tree is built. The top's root is one of its stages.
- Column stages join the trunk list, so that the window balance and the SRAM taps leave them
  alone, as before.

Results
-------

Tree stage (``cts.log`` and ``report_corner.tcl``, placement parasitics):

=====================================  ==================  ==================  ==================
figure                                 final 2             trial 1             trial 2 (3c4832f)
=====================================  ==================  ==================  ==================
partition pins                         354.1 to 357.7 ps   233.9 to 281.6 ps   233.9 to 276.9 ps
top registers before the balance       392.4 to 503.8 ps   373.7 to 485.2 ps   373.7 to 485.2 ps
balance buffers                        1,781               2,041               2,072   
top registers after the tree           548.7 to 632.2 ps   486.6 to 537.5 ps   475.0 to 530.0 ps
core_clk insertion, spread             653.7 ps, 105.0 ps  561.1 ps, 87.6 ps   556.4 ps, 87.9 ps
hold buffers                           4,970               4,742               4,625
setup after repair (report)            -84.8 ps (360)      -86.4 ps (438)      not read
hold after repair, SS / FF             +4.9 / not read     +5.1 / -3.1 ps      not read
=====================================  ==================  ==================  ==================

Final 2's tree was balanced on the partition's global-route view, whose insertion is 296.0 ps.
The trials took the final view (279.5 ps), so 16.5 ps of the 97 ps gain in insertion comes
from the view. In trial 1 the worst setup at the tree stage is an input port path
(``s_axis_tkeep[4]`` to ``u_seg_path.u_input.head_length[1]``, -86.4 ps).

Global route (five rip-up passes, overflow allowed, no setup repair, as final 2), corner
reports (``report_corner.tcl``, global-route parasitics, one corner a session):

=====================================  ====================  ====================  ====================
figure                                 final 2               trial 1               trial 2 (3c4832f)
=====================================  ====================  ====================  ====================
overflow                               1,870                 2,086 (M2 580, M4     1,839 (M2 491, M4
                                                             715, M6 726;          620, M6 688;
                                                             vertical 65)          vertical 40)
core_clk setup, SS                     -286.7 ps (2,246),    -323.8 ps (1,177),    -264.4 ps (1,149),
                                       TNS -111.0 ns         TNS -73.8 ns          TNS -60.7 ns
core_clk hold, SS / FF                 -31.8 / -26.9 ps      -17.0 / -36.0 ps      -48.9 / -59.0 ps
core_clk latency, SS                   480.1 to 705.6 ps     414.3 to 600.6 ps     406.2 to 578.8 ps
core_clk latency, FF                   329.2 to 502.0 ps     281.3 to 434.6 ps     275.7 to 412.3 ps
partition pins, SS (clock_probe)       not read              235.8 to 281.1 ps     235.8 to 274.4 ps
top registers, SS (clock_probe)        not read              476.0 to 600.6 ps     466.4 to 578.8 ps
=====================================  ====================  ====================  ====================

The latency rows are ``report_clock_latency`` over the top's sinks, SRAM clock pins
included; the earliest sink is an SRAM in each. On trial 2's global routes no top register is
over 595 ps, and with the partition's 279.5 ps its registers sit at 515.3 to 553.9 ps: the
core_clk insertion reads 578.8 ps, and the registers of both levels span 112.4 ps against the
100 ps limit. Its hold misses at global route were not read.

``clock_compare.py`` of trial 1's tree against its global route: the spine and the
partition pins moved by -11.9 to +2.5 ps, the top's registers by -8.6 to +93.4 ps (median
+8.3). The tree drivers grew most in two places, by 30 um square::

   y   180    12   12   18   34   37   34    5    1   -2   -1   -2   -3   -4
   y   150    11   12   13   30   32   30    1   -2   -2   -2   -2   -2   -4
   y   120    12   13   12   16   30   33    .   -2    5    5   -2    2    .
   y    90     .   65    .    5   -3    .   -7   -0    .    .    4    .    .
   y    60     .   68    .    4    2    .    .   -0    .    9   14    .    .
   x           0   30   60   90  120  150  180  210  240  270  300  330  360

x 90 to 180 um, y 120 to 210 um is the band over the second bank pair's channel under
partition ``u_port1``, where the horizontal layers overflow and where final 2's detailed
route left most of its violations; x 30 to 60 um, y 60 to 90 um is the gap between banks 0
and 4. Final 2's routed tree grew in the first place by +8 to +52 ps against its estimate.

Reading
-------

- The columns take about 75 ps off the partition pins and hold on global routes (within
  12 ps of the estimate), where the arms did not.
- At global route the latest top register is at 600.6 ps in trial 1 and 578.8 ps in trial 2,
  against 705.6 ps in final 2; trial 2 meets the insertion limit there and misses the skew
  limit by 12.4 ps. In trial 1 the top's register clock pins span 476.0 to 600.6 ps there,
  against 474.5 to 537.8 ps on the estimate (``clock_probe.tcl``): the window balance works
  on placement parasitics, and the congested band delays its branches after it.
- Each of the 1,000 latest top registers on trial 1's global routes (554.2 to 600.6 ps) has
  three to eight of the window balance's buffers on its clock path, two of them at the root
  (``scripts/balance_paths.tcl``: 688 registers behind six, 163 behind five, 141 behind
  four). A balance on global-route parasitics could take stages off late branches as well as
  add them to early ones.
- The next step for insertion and skew is a balance on global-route parasitics, or less
  congestion in that band. Neither was run.
- Hold at global route reads worse than on final 2 (-59.0 ps at FF in trial 2), and setup
  -264.4 ps; their paths were not read in this run. No stage repairs timing on global
  routes in the first pass.
