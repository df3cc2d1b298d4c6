.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

=================
Integration notes
=================

1 Hand-off
==========

The block is handed over as the routed top ``ipoib_bridge`` with four
placements of the routed partition ``eth_port``. ``make views`` builds the
views of each level from a clean checkout under ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Each level, with the SRAM macros as the kit's abstracts
   * - LEF
     - Abstract of each level, pins and obstructions up to its top routing
       layer
   * - Liberty
     - Timing model of each level, one file per corner (SS and FF), each
       written in a session with one corner loaded. The partition's
       forwarded clock outputs (``tx_fclk_<L>``) carry one inverting
       combinational arc from ``tx_clk``, written over the two edge arcs of
       the timing model writer by ``flow/scripts/forwarded_arcs.py``
   * - Netlist
     - Final Verilog netlist of each level
   * - SPEF
     - Extracted parasitics of each level at each corner
   * - SDC
     - Constraints of each level and mode (``func``, ``shift``)

A per-lane table of receive capture spread and transmit data-to-clock
skew at SS and FF goes with the views. ``doc/lanes_eth_port.rst`` holds it
for the routed partition of run ``eth_port_eco_1``, as written by
``scripts/lane_table.tcl`` through ``make measure MEASURE_LEVEL=eth_port``.
Its transmit figures take early data against the late clock, and late
data against the early clock, with the SDC's 5% OCV, and credit once the
difference between late and early arrival on the ``tx_clk`` tree that a
bit's launch register and its forwarded clock share, as the timer's
reconvergence pessimism removal does in sign-off's window check. Without
that credit, lanes 0 and 1 read -50.9 and -51.5 ps at SS; with it, -35.7
to -37.0 ps at SS and -22.6 ps at worst at FF, within the window of
+-50 ps on every lane (``make measure-clocks measure-lanes
MEASURE_LEVEL=eth_port`` on the views of ``eth_port_eco_1``; credit 14.3 to
15.2 ps at SS and 8.4 to 9.2 ps at FF). ``doc/lanes_ipoib_bridge.rst`` gives
the same table at the top's pins for the first top GDS (run
``ipoib_bridge_final_1``).

2 Clocks and resets
===================

``core_clk`` must enter at the southwest corner pin of the top. Every
clock is asynchronous to the others, so no phase relation needs to be
kept at the chip level. The forwarded receive clocks must arrive at their
pins with the data window of the specification (300 ps each side of the
rising edge).

The resets may be asserted in any order and at any time, each for at
least its minimum length (40 ns for ``core_rst_n`` and ``presetn``,
5.12 ns for the lane resets). Every clock must run while a reset is
released, because release is synchronized in each domain. ``pclk`` may
stop between APB accesses, and a port's ``tx_clk`` while the port has
nothing to send. Any other clock may stop or change phase only while the
reset of its domain is asserted. APB registers
hold their values through every reset but ``core_rst_n``, so software
writes them again after a core reset.

3 Physical
==========

The top is 369.8 by 380.2 um, over the planned 360 by 320 um because its
own logic is about twice its plan. It routes signals on M1 to M7 and carries
power on M8 and M9. M9 straps of each net repeat every 25 um, VSS centred
at 8.2 um from the die origin plus multiples of 25 and VDD 12.5 um further.
The chip grid must feed them through bumps at a pitch of 50 um or less,
over the whole block, bank row included. The bump map that the block is
signed off with is given in the table below (``scripts/bumps.py``, 16 um
pads, centres in um from the die origin). The static drop of 3% is shared
as 2.0% in the top and 1.0% in each partition, and the chip's own drop to
the bumps comes on top of that.

The bump map has a column of each net on every other strap of that net.

.. list-table:: Bump map
   :header-rows: 1

   * - Net
     - Pad centres x
     - Pad centres y
     - Pads
   * - VSS
     - 8.2 + 50i, i = 0 to 7
     - 10.7 + 50j, j = 0 to 7
     - 64
   * - VDD
     - 20.7, and 45.7 + 50i, i = 0 to 6
     - 35.7 + 50j, j = 0 to 6
     - 56

``s_axis`` and ``m_axis`` pins are on the south edge, APB pins on the
west edge, and the lane pins of each port on the north edge, receive lanes
west of transmit lanes within each port.

4 Test
======

Scan chains run one clock domain each, and no chain mixes domains. In
shift mode every clock runs at 100 MHz with ``scan_en`` held at 1.
``scan_in[8P+k]`` and ``scan_out[8P+k]`` are chain k of port P, and chains
32 to 35 belong to the top. The scan ports carry data only in shift mode.
In functional mode ``scan_out`` follows the last flop of its chain and must
not be sampled, so the top's functional constraints check only its hold.

Chains are stitched after placement in order of position within each
domain. The flops of one synchronizer stay together and in order, so no
chain ends on a synchronizer's first stage. The partition holds 8 chains
(270 flops on each receive lane clock, 210 on ``tx_clk`` and about 2,370
on each of three ``core_clk`` chains) and the top holds 120 flops on
``pclk`` and about 9,100 on each of three ``core_clk`` chains.

While ``scan_en`` is 1, every internal asynchronous set or reset net is
held inactive by an OR gate with ``scan_en``, because the reset
synchronizers are on the chains and would otherwise clear their own flops
as patterns pass through them. Reset ports must be held inactive by the
tester while shifting. In functional mode ``scan_en`` is 0 and the gates
pass the synchronized resets unchanged.
