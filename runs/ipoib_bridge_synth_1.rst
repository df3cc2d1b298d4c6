ipoib_bridge synthesis 1
========================

The top was synthesized with ``make ipoib_bridge-synth`` on RTL state ``4cd86b2250b7`` (SHA-256 over the
RTL hashes in ``build/ipoib_bridge/.synth.inputs``), with the four partitions as black boxes read from
the views of ``eth_port_place_2`` and the same mapping settings as the partition.

Cause
-----

The first attempt stopped in Yosys::

    ERROR: Module `eth_port' referenced in module `ipoib_bridge' in cell `u_port3' does not have a
    parameter named 'LANE_FIFO_DEPTH'.

The top's file list still held the partition's RTL, so slang elaborated ``eth_port`` with its parameter
while the black box from the Liberty view has none. The flow now drops ``rtl/eth_port`` from the top's
synthesis list.

Result
------

The figures come from ``build/ipoib_bridge/1_synth_stat.txt``.

============================  ==========
Item                          Value
============================  ==========
Cells, partitions excluded    158,005
Flops, plain (DFFHQNx1)       22,939
Flops, reset (DFFASRHQN)      3,730
Buffers                       13,363
Inverters                     10,235
Cell area, cells only         about 20,300 um2
Macros                        4 eth_port, 8 + 1 fakeram7, 4 fakeregfile
============================  ==========

The top holds 8.3 times the planned 19,000 cells, and ``size`` allows 1.5 times its 38,000. An attempt
without partition views on the previous RTL gave 196,521 cells. At 58% the top's floorplan becomes a core
of 396.1 x 358.6 um, against the planned 360 x 320 um.
