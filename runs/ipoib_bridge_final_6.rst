ipoib_bridge final 6: the top rebuilt from synthesis on the mended RTL
=====================================================================

The sixth top GDS, built by ``make ipoib_bridge-final FLOW_THREADS=8`` in the working build
from synthesis on the RTL of commit 856024a (the page store mend), with the committed flow
of that commit and the final views of ``eth_port_eco_4``. No flow script changed since
``ipoib_bridge_final_5``; every stage ran again because the top's RTL changed. The partition's
synthesis ran again too, since 692109a reordered a declaration in ``tx_staging``, and gave a
floorplan database equal in content to the one of ``eth_port_eco_4``, so no later partition
stage ran. Eight threads for every stage, beside sign-off and bench runs. Figures at SS
unless marked.

Stages
------

.. list-table:: Stage figures, core_clk, from the stage logs and corner reports
   :header-rows: 1

   * - Stage
     - final 5 (RTL of 72758f4)
     - final 6
   * - Synthesis
     - 112,371 cells
     - 113,149 cells
   * - Placement, setup (ideal clocks)
     - -20.3 ps (final 4's placement)
     - -43.7 ps, ``u_seg_path.u_header.former_port`` to ``u_port_out.txs_data``
   * - Tree stage, setup and hold SS after repair
     - -66.0 ps (final 4)
     - -83.4 ps, -76.5 ps (hold is repaired on global routes)
   * - Global route overflow
     - 1,809 (M2 518, M4 570, M6 667)
     - 775 (M2 219, M4 234, M6 304)
   * - Global route, setup SS, then after ``grt_setup.tcl``
     - -203.3 ps, then -94.5 ps
     - -247.9 ps, then -118.8 ps (279 of 1,397 endpoints, 195 buffers, 186 s)
   * - Hold buffers on global routes
     - 1,159 before 654 endpoints
     - 456 endpoints, FF hold -3.2 ps after
   * - Detailed route, passes 0 and 1
     - 9,037 after pass 1 (1 h 52 min)
     - 55,585 then 7,955 (1 h 29 min)
   * - Final, setup SS, hold SS and FF
     - -124.7 ps, +10.6 ps, -8.4 ps
     - -140.9 ps (578 endpoints, -14.0 ns), +1.3 ps, -16.0 ps

Of the 7,955 routing violations, 3,039 lie in the south strip (y under 50 um) and 3,199 in
the band under the partitions (y 150 to 200 um), as on the earlier GDSs. By layer: M2 4,294,
M3 2,139, M4 886. By type: end-of-line keep-out 3,539, metal spacing 1,637, recheck 1,158,
end-of-line spacing 753, shorts 606.

make measure
------------

``make measure -j2 FLOW_THREADS=2`` on the final views of both levels: 145 passed and 3
failed at SS and at FF, lane table 32 of 32, SLVT share 11.8% of 138,575 cells.

.. list-table:: Own checks, final 5 against final 6
   :header-rows: 1

   * - Check
     - final 5
     - final 6
   * - Flat setup SS, core_clk
     - -124.7 ps (-11.1 ns)
     - -140.9 ps (-16.1 ns); the top alone -140.9 ps, the partition met
   * - Flat hold FF, core_clk
     - -8.4 ps
     - -14.8 ps (-0.18 ns); the top alone -16.0 ps, the partition +1.3 ps
   * - Insertion SS, FF
     - 573.8 ps
     - 521.5 ps, 386.7 ps
   * - Skew over registers SS, FF
     - 109.0 ps, 114.1 ps
     - 103.2 ps, 100.6 ps (122.1 and 114.7 ps with the SRAM clock pins)
   * - Receive lanes SS, insertion and spread
     - 142.2 to 147.6 ps, 2.7 to 4.7 ps
     - 143.7 to 147.9 ps, 2.1 to 4.3 ps
   * - Transmit data-to-clock skew SS, FF
     - -45.1 to +5.6 ps, -28.6 to +8.9 ps
     - -40.9 to +4.7 ps, -20.5 to +7.8 ps
   * - tx_clk and pclk skew SS
     - 10.8 ps, 42.7 ps
     - 10.4 ps, 42.1 ps

``make scan-shift-ipoib_bridge SCAN_STAGE=final FLOW_THREADS=3`` on the final netlists of
both levels:

.. code-block:: text

   scan shift bench: 36 chains, longest 9661 flops, 9917 cycles
   scan shift: 36 of 36 chains pass, 9917 shift cycles
   scan shift ipoib_bridge: PASS

The routed picture (``doc/images/ipoib_bridge_route.png``, M6 and M7, drawn by
``scripts/gds_picture.py``) and the lane table (``doc/lanes_ipoib_bridge.rst``) are redrawn
from this GDS.

Sign-off
--------

``signoff run signoff/ipoib_bridge.toml --only
lock,size,structure,equiv,placement,rtl,crossings,gatesim,lvs,grid,drc,power,electrical,parasitics,slack,corners,macros,routing,ir
-j 8`` on this GDS, at commit 15c5ede in a worktree (so lock had no locked files to compare),
beside the bench runs. Verdicts as the run gave them, with its elapsed seconds, when this
record was written:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  placement    4 of 4 items passed, 246 s
   OPEN  lvs          6 of 7 items passed, 1264 s
   PASS  rtl          7 of 7 items passed, 2576 s
   PASS  grid         7 of 7 items passed, 3611 s
   FAIL  gatesim      0 of 24 items passed, 3616 s
   OPEN  drc          3 of 13 items passed, 4766 s
   PASS  power        24 of 24 items passed, 4978 s
   OPEN  electrical   7 of 13 items passed, 6148 s
   PASS  parasitics   3 of 3 items passed, 6151 s
   OPEN  slack        41 of 45 items passed, 6158 s
   PASS  corners      11 of 11 items passed, 6158 s
   OPEN  ir           0 of 2 items passed, 6432 s
   PASS  crossings    8 of 8 items passed, 6873 s

- gatesim: every run failed from random start 3 at 1 ns, on the lane FIFO overflow assertion of
  ``u_port3`` lane 1. The partition's core reset comes from the top's reset synchronizer,
  which can start at 0 in a two-state simulation, so the lane FIFO's write side saw no reset
  edge and kept random pointers until its first lane edge. Commit 08536a4 judges that
  assertion outside reset only. ``signoff run --only gatesim -j 5`` on the same netlists then
  passed all 48 runs on the synthesized netlist (twelve runs from three random starts and from
  all ones), and had passed 44 of the final netlist's 48 runs with none failed when this record
  was written. The partition's gatesim at 08536a4 gave 24 of 24.
- slack: setup -140.9 ps at SS in func on 588 of 60,690 endpoints (-14.3 ns), met at TT and
  in shift. The worst path now runs from ``u_page_store.g_port[3].u_write.desc_read_slot`` to
  ``u_header_pipeline.s1_op``, through the descriptor release of the mended page store. Hold
  -11.4 ps at FF on 11 endpoints in both modes (``txs_index`` into ``u_port3``); the transmit
  lanes read -2.9 ps of output hold at SS on 144 ports.
- electrical: 177 load pins over 320 ps of slew at SS, 112 at TT, 147 at FF; worst 578 ps at
  ``u_page_store.g_port[0].u_write.page_entry[1][1]``.
- lvs: 294 shorts (343 on the fourth GDS). drc: 10 rules in 297 sampled windows (M4 spacing
  266, M4 bends 124, V3 to V5 spacing 40, M5 spacing 10, M6 spacing 6, M2 corner spacing 1).
- size: about 106,260 logic cells against 57,000.
- ir: static drop 4.44% on VDD (31.1 mV at ``u_header_pipeline.u_state1``) and 4.55% on VSS
  (31.8 mV at ``u_state2``), against 4.11% and 7.58% on the second GDS.
- macros and routing had given no verdict. Checks left out of this run: lock in
  the working tree, the bench, coverage and mutant checks (run on their own at 3df6255 and
  passing), exceptions, clocks, constrained and sdc (the func SS audit took over four hours on
  the fourth GDS), levels, goals, faults and record.

What was not run or is open
---------------------------

- Setup at SS, FF hold, skew, routing violations, overflow and the top's size stay open on
  their rows in ``signoff/pending``. Their causes are those of the earlier GDSs: the header
  former's select into the transmit staging registers, the input port budgets, the south
  strip and the band under the partitions.
- No routed hold ECO runs at the top.
