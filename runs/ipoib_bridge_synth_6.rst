ipoib_bridge synthesis 6: the page pool's allocator mended
==========================================================

The top was synthesized with ``make ipoib_bridge-synth FLOW_THREADS=8`` on RTL state
``53087e70625f`` (the first 12 hex digits of the SHA-256 over the RTL file hashes in
``build/ipoib_bridge/.synth.inputs``), the RTL of abb0c08, against the placed views of the
partition. Against synthesis 5 (7ea8fe1) the RTL differs in the page store only:
``pg_page_pool.sv`` serves the prefetch registers of ports inside a frame that may still
take a page first, refills a register of a port between frames or of a frame that may take
no more only from pages above the reserve of the frames in progress, and
``pg_write_unit.sv`` counts a frame whose crossing finds no page in ``RX_NO_PAGE`` and
writes the first beat of the next frame (specification section 2.3).

=============================  ============  ============
Figure                         7ea8fe1       abb0c08
=============================  ============  ============
cells                          172,935       174,097
area (um2)                     79,940.8      80,042.9
flops                          41,530        41,532
=============================  ============  ============

Figures from ``build/ipoib_bridge/1_synth_stat.txt``; cells include buffers, ties, the 17
SRAMs and the four partitions. The allocator's classes and reserve sums add 1,162 cells
(0.7%) and 102 um2 (0.13%). No timing was read on this netlist; its placement is
``ipoib_bridge_place_7``.
