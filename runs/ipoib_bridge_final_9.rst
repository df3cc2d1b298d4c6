ipoib_bridge final 9: the top on the mended allocator (not finished)
=====================================================================

``make ipoib_bridge-final FLOW_THREADS=8`` on the tree of bd02813 (RTL of abb0c08, RTL state
``53087e70625f``, the netlist of ``ipoib_bridge_synth_6``) against the final views of the
rebuilt partition (``eth_port_eco_8``). Started 05:58; a session stop cut the clock tree
stage, and the same command resumed it. The run was stopped by hand during ``grt_setup.tcl``,
once the RTL of 1ff80a1 had removed its worst paths (``ipoib_bridge_place_8``), and its
stages were not finished.

=====================  ====================================================================
stage                  figures
=====================  ====================================================================
floorplan              core 365.904 x 395.280 um, utilization 0.713, 1,192 lane pin buffers
global placement       78 min; worst setup -484.4 ps at its end (placer's estimate)
detail placement       repair_timing to -155.7 ps, 3,852 endpoints left, worst at
                       ``u_seg_path.g_port[3].u_port_out.txs_data``; 2,466 cells resized,
                       108 buffers
report_place           worst setup -325.7 ps over all path groups, hold +14.5 ps, TNS
                       -409.0 ns, design area 108,113 um2 (75%); ideal clocks, SS. Run on
                       a copy of ``6_place.odb`` with ``flow/scripts/report_place.tcl``; its
                       paths were not read by group in this session
clock tree             core_clk insertion 626.7 ps at the latest top flop (median 514.0 ps,
                       top flops from 484.0 ps, partition flops 515.8 to 543.9 ps), spread
                       169.3 ps over both levels; setup -813.6 ps before repair, -309.9 ps
                       after (9,358 endpoints repaired); 6,786 hold buffers
global route           overflow 874 after the rip-up passes (M2 449, M4 68, M6 347), 38.4%
                       of the routing resource; setup -338.5 ps, hold -6.0 ps; -340.2 ps
                       after the long-wire buffers
grt_setup              stopped at pass 370 with -279.2 ps and 4,633 endpoints left, worst at
                       ``u_page_store.u_walker.fetch_end_m1[1]``
=====================  ====================================================================

The tree misses the insertion limit of 595 ps and the skew limit of 100 ps, which the
eighth GDS met (509.8 ps, 83.5 ps). The global route's overflow is below the eighth GDS's
1,242, so the shared-page store is routable at this density. No detailed routing was run.

The placement against placed views (``ipoib_bridge_place_7``) read -144.3 ps after repair;
this one reads -155.7 ps. Neither meets the period; see that record for the groups.
