ipoib_bridge placement 7: the shared-page store and the mended allocator, against placed views
===============================================================================================

A placement of the top on the RTL of abb0c08 (RTL state ``53087e70625f``, netlist of
``ipoib_bridge_synth_6``), made ahead of the routed partition views to read the timing of the
shared-page store. It ran the flow's own stage scripts in order, on four threads, from
``/work/main`` with the environment of ``make ipoib_bridge-place`` but the partition's
placed views (``PARTITION_VIEWS=build/eth_port/views``) in place of its final views, into a
folder outside ``build/``::

   LEVEL=ipoib_bridge SCRIPTS=flow/scripts SDC=constraints/ipoib_bridge.func.sdc
   PLACE_DENSITY=0.55 ROUTING_TOP=M7 CLOCK_BOTTOM=M5 REPAIR_UTILIZATION=90
   openroad -threads 4 -exit flow/scripts/STAGE.tcl   for STAGE in
   floorplan_ipoib_bridge scan_swap pdn_ipoib_bridge global_place scan_stitch
   detail_place report_place

then ``scripts/path_groups.tcl`` on its ``6_place.odb``. It is not the layout of record; the
top's run on the final views follows it.

=================================  =========================================
Figure                             Value
=================================  =========================================
core                               365.904 x 395.280 um, utilization 0.713
                                   (cells 25,355.6 um2, macros 77,706.4 um2)
global placement                   78 min (20:23 to 21:41)
detail_place repair_timing         -500.8 ps to -144.3 ps, 3,822 endpoints
                                   left, 1,997 cells resized, 59 buffers
cells after placement              188,001 (design area 108,108 um2, 75%)
report_place, worst setup          -213.5 ps (a reset recovery path into
                                   ``u_core_regs`` port counters, whose
                                   net is buffered with the tree); hold
                                   +14.9 ps; TNS -406.5 ns (ideal clocks)
core_clk data endpoints below 0    3,268, worst -148.3 ps
=================================  =========================================

Failing core_clk endpoints by unit (``scripts/path_groups.tcl``, SS, placement parasitics,
ideal clocks):

=====================================  ==========  ============
Group                                  Endpoints   Worst (ps)
=====================================  ==========  ============
``u_page_store.u_records``             2,316       -148.3
``u_seg_path.g_port``                  317         -138.2
clock gate enables                     286         -133
``u_header_pipeline.s4_flow``          151         -60.3
``u_page_store.u_walker``              49          -141.4
``u_page_store.g_port``                29          -28.6
``u_core_regs.reg_rdata``              29          -88.8
``u_header_pipeline.u_flow_table``     17          -87.3
``u_page_store.u_pool``                9           -26.3
=====================================  ==========  ============

The worst path starts at the walker's ``free_record`` register, reads a record through the
256-way multiplexer, compares it and decodes the write of ``record_next`` of another record,
in one cycle (1,083 ps of arrival against 934.7 ps required). The records and the walker
hold 2,365 of the 3,268 failing endpoints. The allocator changed by abb0c08 (``u_pool``)
has nine, at -26.3 ps at worst. On the RTL of 73255dd (``ipoib_bridge_final_8``), before
the shared-page store, the same report read -30.6 ps.

So the shared-page store's record read and the walker's record update do not meet the core
period after placement, by about 150 ps. The segmentation ports' endpoints (317, down to
-138.2 ps) fail as well; their paths were not read. The store's paths need a register stage
in the walker's record read; that RTL change was not made. This run
is the first placement of the shared-page store; it is not caused by the allocator's mend.

Global route probe
------------------

``scripts/route_probe.tcl`` on this ``6_place.odb`` (four threads, global route without
congestion iterations, 193,692 nets) gave a total overflow of 16,149: M2 3,101, M3 3,472,
M4 7,172, M5 1,401, M6 701, M7 302, with 34.7% of the routing resource used. The same probe
on floorplan V6 at global placement, on the RTL before the shared-page store, gave 22,953
(``ipoib_bridge_global_place_4``); the two are not of the same stage. No rip-up pass was run.
