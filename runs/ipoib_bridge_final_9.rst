ipoib_bridge final 9: the top on the mended allocator (not finished)
=====================================================================

``make ipoib_bridge-final FLOW_THREADS=8`` on the tree of bd02813 (RTL of abb0c08, RTL state
``53087e70625f``, the netlist of ``ipoib_bridge_synth_6``) against the final views of the
rebuilt partition (``eth_port_eco_8``). Started 05:58; the session stopped during the clock
tree stage (``cts_top.tcl``, started 07:55). The next build resumes with the same command.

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
=====================  ====================================================================

The placement against placed views (``ipoib_bridge_place_7``) read -144.3 ps after repair;
this one reads -155.7 ps. Neither meets the period; see that record for the groups.
