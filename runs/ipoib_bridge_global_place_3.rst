ipoib_bridge global placement 3: floorplan variants against global route overflow
================================================================================

Floorplan and placement variants of the top were taken to global placement on the synthesized
netlist of placement 5 (RTL state ``3006b1950a8a``) and judged by ``scripts/route_probe.tcl``
(the probe of ``ipoib_bridge_global_place_2``, with the overflow read from every routing cell,
since the router's congestion report stops at 10,000 markers of a kind; its layer totals equal
the router's own to within 1). Four threads. The scripts of these variants were not committed:
the flow keeps the floorplan of commit a2a902a.

Variants
--------

The variants built on each other:

- V1: receive lane inputs left unbuffered (every north-edge input whose loads are only partition
  pins, 604 nets with ``tx_clk`` and the lane resets; scan inputs kept), the router's layers and
  adjustments set before global placement, header memories at the foot of the north strip on
  the bank row's keep-out, a north strip of the tallest memory plus a 30 um band (76 um
  against 48), the gaps between bank pairs blocked, the pair channels at 40% density, placement
  density 0.55.
- V2: V1 with ``-routability_use_grt``. Global placement stopped with signal 8 in
  ``repair_design`` during its second timing-driven pass; not tried again.
- V3: V1, the channels between partitions blocked (cells there were joined across partitions
  that carry no east-west layer), and banks paired as (b, b+4). The bank arbiter drives bank b
  from write bus b mod 4, so in name order each 256-bit bus crossed two banks on M6 to reach
  its second channel. V3b is the same floorplan with the old placer settings.
- V4: V3 with the pair channels at 15% density.

Every variant has a die of 369.8 x 375.8 um (+8.1% on 369.8 x 347.8).

Result
------

=========  ===========  =======  =======  =======  ========  ============
Variant    Overflow     M2       M4       M6       HPWL (m)  Placer WNS
=========  ===========  =======  =======  =======  ========  ============
Base       249,101      65,508   162,228  19,115   1.440     -122.0 ps
V1         199,233      93,783   92,367   11,155   1.591     -146.8 ps
V3b        133,694      45,645   76,030   10,713   1.416     -137.4 ps
V3         104,128      29,382   66,078   7,885    1.537     -123.6 ps
V4         87,180       24,518   54,596   7,074    1.637     -169.7 ps
=========  ===========  =======  =======  =======  ========  ============

V4 has the least overflow (-65%) but the worst slack and 13.6% more wire; V3 keeps the slack of
the base. What remains lies in the bank row at x 150 to 225 um (multiplexer inputs of one pair
channel wired across banks to the next), around the header memories, and at the top of the
north strip, where the ``core_regs`` configuration registers of all four ports sit in the middle
of the die with long wires to the outer partitions.

Open points
-----------

- The pairing of banks is an architecture-level floorplan choice and needs the design review
  and the documents before it is taken.
- The die height departs from the specification's "about 360 by 320 um", which follows from
  the top's own logic at twice its plan (``ipoib_bridge:size``).
- Not run on any variant: the router's congestion iterations, detailed placement, the tree,
  routing, ``check_floorplan``, and the supply grid's check around the moved memories.
