ipoib_bridge global placement 2: header memories east, no receive lane port buffers
==================================================================================

Run ``ipoib_bridge_route_global_1`` placed the top's overflow over the five header memories in
the middle of the north strip, over the middle bank pair, along the middle partitions' south
pins, and over the partitions' north edges from the receive lane port buffers. This run took
two of those causes away and compared both placements at global placement, with the same
global route probe (layers M2 to M7, adjustment 0.25 and 0.5 on M2, no congestion iterations,
``-allow_congestion``), on the synthesized netlist of placement 5 (RTL state
``3006b1950a8a``), four threads. The die stays 369.8 x 347.8 um.

Changes, now in ``floorplan_ipoib_bridge.tcl`` and ``global_place.tcl``:

- The header memories stand at the east end of the north strip, 20 um apart, pins west,
  instead of its middle.
- ``global_place.tcl`` leaves the receive lane inputs (``p*_rx_*``) out of ``buffer_ports``,
  so each lane pin joins its partition pin straight below it, as the transmit side does.

Result
------

=================  ======================  ======================
Figure             Placement 5 floorplan   Memories east, no
                                           lane buffers
=================  ======================  ======================
M2 overflow        65,508                  57,111
M4 overflow        162,228                 125,391
M6 overflow        19,115                  17,213
Total overflow     249,101                 202,013
Wirelength (GRT)   not kept                1,809,417 um
HPWL (placer)      1,458 mm                1,402 mm
Placer slack       -122.0 ps               -96.1 ps
=================  ======================  ======================

The tree and repair added about 67,000 to the placement 5 figure (316,100 in run
``ipoib_bridge_route_global_1``). In the new map (``doc/images/ipoib_bridge_congestion_gp.png``)
the north edge is clear and the memories carry only light overflow. What remains lies over the
middle bank pair, where only M6 runs east and west, and along the south pins of the two middle
partitions. Both changes are kept for the next floorplan, which still needs room or shorter
wires in those two places: about four fifths of the overflow is left.

The picture is drawn from the congestion report, which keeps only the router's first 10,000
markers of a kind; the totals above are the router's own.

Not run: detailed placement, the tree and routing of this variant.
