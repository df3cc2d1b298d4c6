ipoib_bridge seventh GDS on the repaired page store (final 7, provisional)
==========================================================================

Built by ``make ipoib_bridge-final FLOW_THREADS=8`` at 58d29c2, from synthesis, with the flow
of the sixth GDS (no routed ECO, which landed later in 16423a7) and the final views of
``eth_port_eco_5``. The partition was then rebuilt as ``eth_port_eco_6``, whose LEF is the
same but whose Liberty views differ, so ``make`` builds this top again from its floorplan. The
GDS counts only as a measure of the new RTL's timing: the descriptor release from registers,
the one-hot arbiter select with a hash per port (a2e3491) and the page pool of 58d29c2.

========================================  ====================  ====================
figure                                    final 6 (856024a)     final 7 (58d29c2)
========================================  ====================  ====================
synthesis, chip area                      113,149 cells         114,564 cells, 71,919 um2
placement, core_clk setup (SS, ideal)     -43.7 ps              -16.1 ps
tree stage, setup SS after repair         -83.4 ps              -81.9 ps
global route overflow                     775                   889 (M2 157, M4 312, M6 395)
global route setup, then grt_setup        -247.9, -118.8 ps     -258.2, -71.8 ps
hold buffers on global routes             456 endpoints         504 buffers, 456 endpoints
detailed route, passes 0 and 1            55,585, 7,955         53,476, 7,468
final, core_clk setup SS (stage report)   -140.9 ps, 578 ends   -63.4 ps, 501 ends, -7.3 ns
final, core_clk hold FF, SS               -16.0, +1.3 ps        -12.4, +5.4 ps
========================================  ====================  ====================

The setup repair of the release path holds at the routed top: -63.4 ps against -124.7 ps
before the page store repair and -140.9 ps on the sixth GDS. Hold at FF reads -12.4 ps without
the routed ECO, against -8.4 ps before the repair; the ECO stage took the sixth GDS from
-16.0 to +3.0 ps (``runs/ipoib_bridge_eco_1.rst``) and has not run on this one. Flat timing
(``make measure``), the lane table, scan shift and sign-off were not run on this GDS.
