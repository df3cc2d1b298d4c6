eth_port synthesis 1
====================

The first full synthesis of the port partition was run with ``make eth_port-synth`` on RTL state
``e307f12591c9`` (the first 12 hex digits of the SHA-256 over the hashes of the RTL files in
``build/eth_port/.synth.inputs``), with ``LANE_FIFO_DEPTH`` at its default of 8. ORFS mapped at the slow
corner with ``ASAP7_USE_VT = LVT RVT SLVT``, an empty adder map, ``SYNTH_ARGS = -noabc`` and
``DFFHQx4_ASAP7_75t_*`` barred.

Result
------

The cell count comes from ``build/eth_port/1_synth_stat.txt``.

=========================  ==========
Item                       Value
=========================  ==========
Cells                      42,254
Flops, plain (DFFHQNx1)    7,680
Flops, reset (DFFASRHQN)   801
Buffers                    3,515
Inverters                  3,645
Cell area                  8,432 um2
of which staging bank      2,793 um2
=========================  ==========

The partition is 1.6 times the planned 26,000 cells, and well inside the 1.5 times 52,000 that
``size`` allows. The lane FIFOs hold 8 x 4 x 36 flops in each direction, 2,304 in all, so the smallest
accepted depth of 6 removes about 576 flops and their read multiplexers. That cannot bring the count near
26,000, so the depth alone does not set the size. An earlier run on the RTL as it stood half an hour
before gave 41,603 cells.

The synthesized cells and the bank set the floorplan: at 58% the core is 85.5 x 171.2 um (die 89.9 x
175.5 um), against the planned 75 x 150 um. Four partitions with 10.8 um channels then need a top about
395 um wide, against the planned 360 um.
