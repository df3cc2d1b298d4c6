ipoib_bridge placement 6: legalizing the blocked floorplan
==========================================================

The floorplans of ``ipoib_bridge_global_place_3`` and ``_4`` steer the global placer with
blockages: full ones in the channels between partitions and in the gaps between bank pairs,
and 40% ones over the pair channels. Their first detailed placement (``detail_place.tcl`` on
V3, eight threads) did not finish.

Runs on V3
----------

1. Stopped after 35 minutes in the legalizer's rip-up and replace. The legalizer reads a
   blockage with a density bound as full, so it was moving the pair channels' cells, several
   thousand of them, out of the channels one search at a time.
2. Blockages with a density bound turned soft after placement: 9 cells failed::

      [INFO DPL-0034] Detailed placement failed on the following 9 instances:
      [ERROR DPL-0036] Detailed placement failed.

   Seven read-select cells and two buffers lay inside the blocked gaps between bank pairs,
   29 to 33 um from a free row, beyond the default reach of 500 sites and 100 rows.
3. Reach of 50 um: every cell placed (largest move 36.2 um), but ``check_placement`` flagged
   the end caps of the row segments inside the blocked channels and gaps::

      [WARNING DPL-0004] Placed in rows check failed (5472).

4. Every blockage turned soft once placed: clean, largest move 20.7 um, core_clk -76.0 ps with
   193 failing endpoints at the slow corner.

The stage now turns every floorplan blockage soft before legalization, and the legalizer
reaches 50 um. The tree stage's closing legalization and the routing stage's repairs use the
same reach. The global placer alone is steered by the blockages.

Result on V6
------------

Floorplan V6 (``ipoib_bridge_global_place_4``), same stage, eight threads:

============  ===========  ==========  ======  ============  ===========
Floorplan     core_clk WNS  TNS         Failing  Area         Legal HPWL
============  ===========  ==========  ======  ============  ===========
V3            -76.0 ps     -2,973 ps   193     98,256 um2    1.615 m
V6            -1.7 ps      -3.1 ps     4       98,048 um2    1.416 m
============  ===========  ==========  ======  ============  ===========

Both are at 72% utilization with 122,302 cells (V6), 38.8% LVT, 53.6% RVT and 7.6% SLVT. Hold at
ideal clocks is +13.3 ps. The transmit forwarded clocks read -86 to -97 ps on every port at
this stage, since with ideal clocks a generated clock gets none of the partition's inverting
arc; they were -0.1 ps on propagated clocks in ``ipoib_bridge_cts_5``.
