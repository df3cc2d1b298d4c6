ipoib_bridge synthesis 5: the receive store with shared pages and frame records
================================================================================

The top was synthesized with ``make ipoib_bridge-synth`` (four threads) on the receive store
of shared pages and 256 frame records, four times while its timing was reworked. The last
run is on RTL state ``ab9893893c15`` (the first 12 hex digits of the SHA-256 over the RTL file
hashes in ``build/ipoib_bridge/.synth.inputs``, commit 7ea8fe1), against the placed views of
the partition. A scratch session of ``sta`` (not committed) read the synthesized netlist at SS
with ideal clocks and no wire parasitics, and set the paths from the reset synchronizers
false, since their nets are not yet buffered. Its figures rank paths and are no timing
result.

Cause
-----

The first netlist (RTL of de21bcf) showed the store's new paths far over the period::

   u_page_store.u_pool.bitmap[26]          -535.6 ps  from u_page_store.u_pool.prefetch_valid[1]
   u_page_store.u_pool.hold_count[16]      -518.4 ps
   u_page_store.g_port[3].u_write.bad_pop  -425.0 ps
   u_page_store.records_returning[8]       -145.7 ps  from u_header_pipeline.s5_chain_head[3]

The start test summed the bitmap (a 32-bit count) and the pages each port may take, then
``accept_start``, the take, the hold-count update with 18 page compares, the zero test and
the bitmap followed in one cycle. The record test added the frames in flight of all four
ports ahead of ``accept_start``. ``desc_valid`` waited for an OR of the 256-bit record offer,
the padding drops of a good frame for the header pipeline's ``desc_ready``, the record
fields were written through the encoded offer and a decoder, and ``flush_records`` came from
the slot table's head compare through two adders.

Fix
---

- 7815eeb: a free-page register replaces the bitmap count; the ports' takes, holds, releases
  and links reach the counts from registers; the record test is registered from the counts
  of the cycle before, with nine records above the frames in flight; ``alloc_ready`` is a
  register; a port's page drops leave from registers; the record fields are written by the
  one-hot offer; ``flush_records`` is registered.
- 7ea8fe1: each page's additions and drops are summed into registers before the count, and
  freed pages reach the free-page count a cycle after the bitmap.

=============================  ============  ============  ============
Figure                         de21bcf       7815eeb       7ea8fe1
=============================  ============  ============  ============
cells                          175,282       174,395       172,935
area (um2)                     80,090.8      80,020.9      79,940.8
flops                                                      41,530
worst store endpoint (ps)      -698.8        -594.5        -555.6
worst pool endpoint (ps)       -535.6        -436.3        none below 0
=============================  ============  ============  ============

On 7ea8fe1 the only store endpoints below zero are the record fields, 7,424 flops written
from ``desc_ready``, where the net to 256 flops is not yet buffered (956 ps on one gate
output). Placement buffers it, and its timing is judged there. The transmit data outputs
(-89.5 to -94.6 ps) are port budgets with no output load, as on the earlier netlists.

The store adds about 53,000 cells to the 119,852 of the R23 netlist
(``ipoib_bridge_final_8`` had 120,108): 10,240 record flops and their 256-way read
multiplexers, the record bitmap and offer, and the page counts. The area grows by 10%. The
top was not laid out on this RTL in this run.
