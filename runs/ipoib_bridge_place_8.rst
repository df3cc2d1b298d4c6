ipoib_bridge placement 8: the walker's merged-head bit in a register
=====================================================================

A placement of the top on the RTL of 1ff80a1 (RTL state ``7c50d7d22494``), made by
``make ipoib_bridge-place FLOW_THREADS=4`` in a worktree of its own against the final views
of ``eth_port_eco_8``, then read by group with ``scripts/path_groups.tcl``. It is the
placement that the top's layout on this RTL continues from.

Cause
-----

On the RTL of abb0c08 (``ipoib_bridge_place_7``, ``ipoib_bridge_final_9``) the worst core_clk
path ran from the walker's ``position`` register through the 256-way read of the records'
merged-head marks to the walker's take, and from the take into the write enables of
``record_next`` and its 256 clock gates, 1,083 ps in all::

   u_page_store.u_walker.free_record[0]$_DFF_PN0_/QN       54.8
   _169588_/Y (OR3x1, end of the merged-head read)        536.8
   _169589_/Y (NAND2x2, the take)                         680.2
   place35056/Y (BUFx12f, fanout 19)                      921.3
   u_page_store.u_records.record_next[69][5]$_DFF_P_/D   1083.0   slack -148.3

Fix
---

Each link now keeps whether the record it points to heads a merged datagram, and the walker
loads that bit into a register together with ``position``. The take then depends on
registers only, and the record reads feed only data inputs. The head marks and their
256-way decoder are gone, so the netlist shrank by 6,443 cells. The unit bench's
``line65`` seed 3 figure (1.688 words per busy cycle) is unchanged, as the cycle behaviour is.

Figures
-------

The table compares the two placements, both against the final views of ``eth_port_eco_8``.

==================================  ========================  ========================
Figure                              final 9 (abb0c08)         place 8 (1ff80a1)
==================================  ========================  ========================
synthesis cells                     174,097                   167,654
cells after placement               188,001 (place 7)         181,633
global placement                    78 min, -484.4 ps         59 min, -224.1 ps
detail_place repair, worst setup    -155.7 ps, 3,852 ends     -115.2 ps, 641 ends
core_clk endpoints below 0          3,268 (place 7)           79
core_clk worst                      -148.3 ps (place 7)       -75.9 ps
``u_page_store.u_records``          2,316, -148.3 ps          1, -0.3 ps
``u_page_store.u_walker``           49, -141.4 ps             9, -15.7 ps
clock gate enables                  286, -133 ps              0
``u_seg_path.g_port``               317, -138.2 ps            44, -50.7 ps
``u_header_pipeline.u_flow_table``  17, -87.3 ps              9, -75.9 ps
``u_core_regs.reg_rdata``           29, -88.8 ps              14, -72.4 ps
==================================  ========================  ========================

Core_clk figures are from ``scripts/path_groups.tcl`` (SS, placement parasitics, ideal
clocks). The worst endpoint of detail_place's repair, ``p3_tx_data_0[13]``, is a lane
output whose clock is ideal here; lane timing is read after the tree.

The placed core_clk setup (-75.9 ps) is still below the -30.6 ps of the RTL of 73255dd
(``ipoib_bridge_final_8``). The worst paths left are the flow table's quarter register, the
APB read data into ``u_core_regs.reg_rdata`` and the segmentation's header former into port
3's ``txs_data`` across the bank row. None of them was changed.

Not adopted
-----------

A two-entry register slice on each ``txs`` stream, between the segmentation path and the
partitions, was placed the same way on top of this change (170,275 cells). It gave -110.8 ps
after repair, but 2,263 failing core_clk endpoints, 1,887 of them in ``u_records`` at
-54.5 ps and 205 in ``u_seg_path.g_port`` at -84.9 ps, so the placement moved the store
apart. Its RTL passed ``make bench`` 12 of 12 and was not committed.
