ipoib_bridge placement 1
========================

The top was synthesized with clock gates and taken through detailed placement with
``make ipoib_bridge-report`` on RTL state ``7749a9baf000`` (SHA-256 over the RTL file hashes in
``build/ipoib_bridge/.synth.inputs``), with the four partitions as macros from the views of the gated
partition placement. Timing is at SS with the functional SDC, derates and uncertainty, placement
parasitics and ideal clocks.

Result
------

The figures are from ``1_synth_stat.txt``, ``6_place_timing.rpt`` and an ``openroad`` report of the
worst paths on ``6_place.odb``.

===============================  ==============
Item                             Value
===============================  ==============
Synthesized cells                111,673
of which buffers and ties        8,230
Flip-flops, clock gates          27,248, 818
Placed cells                     132,770
Die                              374.5 x 349.9 um
core_clk WNS, TNS                -3,035 ps, -5,262 ns
Failing core_clk endpoints       6,121
Lane and transmit clocks         met, but tx_fclk -135 to -139 ps (ideal clocks)
Worst hold                       12.9 ps
===============================  ==============

The failing endpoints lie in the segmentation path (2,102), the core side of the registers (1,654),
the page store (1,033) and the header pipeline (751).

Diagnosis
---------

The worst paths are not logic depth. Each ends on the select cell in front of a flop with an
asynchronous reset, whose output slew reads 18 to 29 ns, so Liberty's setup time runs off its table:

::

   1  0.6 28562.5  24.8 1178.1 ^ u_header_pipeline.u_flow_table.epoch[3]$_DFFE_PN0P__scan_select/Y (AO22x1_ASAP7_75t_L)
                    -2826.9 -1856.9   library setup time
                            -3034.9   slack (VIOLATED)

The select input of those 3,863 cells and the SE pins of the 818 clock gates hang on the ``scan_en``
port net without buffers. ``repair_design`` leaves the net alone because case analysis holds it, the
limitation that the closing notes give for ``buffer_ports``. The logic itself reaches the selects in
0.4 to 1.2 ns, so the real misses are smaller and are read once the enable has a buffer tree.

Next
----

Give ``scan_en`` a buffer tree in the scan stage (``insert_buffer`` and ``repair_design`` on that net
with the case analysis lifted), then read the remaining paths: the walker of the header pipeline's flow
table (about 26 levels from ``epoch_cycles`` to ``epoch``), the page pool and the issue path of the
segmentation control, which the unit owners had already found short by 100 to 400 ps.

Not run: clock tree, routing, hold at FF, the floorplan check of the top.
