ipoib_bridge global routes 4 and 5: one corner, rip-up passes against timing
===========================================================================

Both routes start from tree 7 (``ipoib_bridge_cts_7``) in the V6 chain, as a first pass that
goes on past overflow (``GRT_ALLOW_CONGESTION=1``), on eight threads. They are the first runs
of the stage with one corner loaded.

Changes to the stage
--------------------

The session of both corners in route 3 read -65.6 ps of hold on the ``tx_data`` ports and
chased 2,118 hold endpoints for over an hour, while the tree stage's fast-corner report, read
alone, gave +0.1 ps. A generated clock's latency mixes the corners loaded in one session, so
the stage now loads the slow corner alone (``kit.tcl``), repairs setup there, and leaves hold
to the corner reports and to the hold ECO on the routed database.

Route 3 also spent most of its setup repair on ``scan_out[31]`` (-343 ps). ``scan_out`` is read
only in shift mode at 100 MHz, where the shift SDC times it, so the functional SDC now takes
its setup out with a written reason and keeps its hold (``constraints/ipoib_bridge.func.sdc``,
integration notes section on scan). Route 4 ran with a draft of that SDC which also took the
setup of ``scan_in`` out. That line was dropped before route 5, since ``scan_in`` reaches no
flop in functional mode and did not fail.

Route 4, 15 rip-up passes
-------------------------

Fifteen passes left 510 units of overflow, against 2,016 after five in route 3, but took 32.5
minutes and lengthened the wires by 7%. Timing on the global routes before repair read:

::

   Total          9688561       3290060           33.96%             8 /  4 / 510
   [INFO GRT-0018] Total wirelength: 2223138 um
   worst slack max -583.7
   tns max -215684.1

The same database read -66.8 ps at SS on placement parasitics in a session of its own, so
the detours of the later passes cost the timing far more than the overflow they removed. The
run was stopped in ``repair_design`` after about 40 minutes, with no database written.

Route 5, five passes, no setup repair
-------------------------------------

For a first pass to the GDS, ``GRT_REPAIR_TIMING=0`` now leaves out the setup repair on global
route parasitics (``flow/backend.mk``, off by default). Five passes took 6.7 minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1069029        437442           40.92%             3 /  0 / 641
   M3             2196533        847380           38.58%             0 /  4 / 12
   M4             1682978        745468           44.29%             4 /  0 / 883
   M5             1879537        430161           22.89%             0 /  2 / 10
   M6             1428045        561357           39.31%             3 /  0 / 425
   M7             1432439         72277            5.05%             1 /  1 /  2
   Total          9688561       3094085           31.94%            11 /  7 / 1973
   [INFO GRT-0018] Total wirelength: 2073551 um
   worst slack max -247.4
   tns max -46647.3

The following table compares the routes on tree 7.

=====================================  ========  ===========  ==============  ==========
Route                                  Passes    Overflow     Wire length     WNS at SS
=====================================  ========  ===========  ==============  ==========
Route 3, both corners loaded           5         2,016        not read        -224.4 ps
Route 4, slow corner                   15        510          2,223,138 um    -583.7 ps
Route 5, slow corner                   5         1,973        2,073,551 um    -247.4 ps
=====================================  ========  ===========  ==============  ==========

After ``repair_design`` (124 slew and 12 capacitance violations, 257 buffers in 120 nets) and
its incremental route, the stage wrote ``8_grt.odb`` at 99,622 um² (73%). Its corner reports,
one corner a session on global route parasitics, read as follows.

=====================================  ==============  ==============
Figure                                 Tree 7, placed  Route 5
=====================================  ==============  ==============
core_clk setup at SS                   -66.8 ps (44)   -378.1 ps (997)
core_clk hold at FF                    +0.1 ps         -60.8 ps
core_clk latency at SS, min to max     434.7-558.6 ps  450.7-657.5 ps
core_clk skew at SS                    123.9 ps        206.7 ps
Transmit window at SS, worst lane      -1.1 ps         -1.0 ps
=====================================  ==============  ==============

The latency and skew rows are ``report_clock_skew`` over every core_clk sink, SRAM clock pins
included, from the same corner report script on each database. The core_clk tree is 99 ps
slower at its latest sink on global route parasitics than on the estimate it was built for
(M5 resistance on every clock wire), and its skew grows by 83 ps. The latest sink is ``u_seg_path.g_port[1].u_port_out.queue_write`` at 657.5 ps and
the earliest the clock pin of bank 5 at 450.7 ps. Every clock net lost its spacing rule in
this pass and is routed on M4 to M7 beside the signals, and M4 carries the most overflow
(883), so clock routes detour through the congested band. M7 is at 5% usage.

The worst setup paths after ``repair_design`` end on clock gate enables. On the route 6
database below, ``clock_gate_124/ENA`` reads -483.5 ps: the enable leaves partition 0 at
``rxs_valid`` and reaches the three copies of the gate, which the tree stage split and placed
beside their flops, through two long-wire buffers that ``repair_design`` inserted
(``wire42267``, ``wire42266``). The incremental route of those nets then gave them 190 and
221 ps of wire delay, with 570 and 665 ps of slew at the buffer and gate inputs::

   48.5   42.3  127.6 1548.3 v wire42266/Y (BUFx16f_ASAP7_75t_R)
         665.0  221.0 1769.2 v clock_gate_124/ENA (ICGx4_ASAP7_75t_L)
                           -483.5   slack (VIOLATED)

The same step took route 5 from -247.4 to -378.1 ps. Its total negative slack changed little
(-46.6 to -44.7 ns), so a few nets carry the loss. They were not repaired further in this pass.

Route 6: clocks on M5 to M7
---------------------------

A trial copy of the stage routed the clocks on M5 to M7 instead of M4 to M7, with everything
else as in route 5 (not committed). Its corner reports read:

=====================================  ==============  ==============
Figure                                 Route 5         Route 6
=====================================  ==============  ==============
Overflow                               1,973           2,303
core_clk setup at SS                   -378.1 ps (997)  -483.5 ps (779)
core_clk total negative slack at SS    -45.1 ns        -30.2 ns
core_clk hold at FF                    -60.8 ps        -38.0 ps
core_clk latency at SS, max            657.5 ps        642.6 ps
core_clk skew at SS                    206.7 ps        209.2 ps
=====================================  ==============  ==============

Upper clock layers recover a third of the total negative slack and 23 ps of hold, but the
tree stays about 85 ps slower than its placement estimate and the skew stays near 200 ps, so
the layers are not the main cause. The tree is built against a clock wire estimate on M5
(``set_wire_rc -clock -layer M5``) that the routed clock nets, with their vias and layer
changes, do not reach.

The detailed route that follows (one pass, twelve threads) takes this database as it is, so
that the first pass reaches a GDS and sign-off. Clock routing on the upper layers with the
spacing rule, and a hold ECO on the routed database, are the next steps; neither is part of
this record.
