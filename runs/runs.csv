run,level,rtl_state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
eth_port_synth_1,eth_port,e307f12591c9,synth,,,,,,8432,42254,LANE_FIFO_DEPTH 8; area includes the 2793 um2 staging bank
eth_port_place_1,eth_port,e307f12591c9,detail_place,-0.126,-16.376,0.023,0.099,,9116,41766,ideal clocks; every failing endpoint is a tx_data pin; overflow is the placer's final density overflow
eth_port_synth_2,eth_port,a9566e692be8,synth,,,,,,8616,42969,LANE_FIFO_DEPTH 8
eth_port_place_2,eth_port,a9566e692be8,detail_place,-0.128,-16.472,0.021,0.100,,9287,42270,ideal clocks; every failing endpoint is a tx_data pin
ipoib_bridge_synth_1,ipoib_bridge,4cd86b2250b7,synth,,,,,,80853,158022,partitions as black boxes; area includes the partitions and SRAMs
ipoib_bridge_global_place_1,ipoib_bridge,4cd86b2250b7,global_place,-2.981,-6353.605,,0.099,,27749,,ideal clocks; worst path not yet diagnosed; area is the placer's standard-cell area
eth_port_place_3,eth_port,078b5d03f98a,detail_place,-0.123,-16.266,0.013,,,7110,29460,clock gates inferred in synthesis (208 ICG); ideal clocks; every failing endpoint is a tx_data pin
ipoib_bridge_synth_2,ipoib_bridge,7749a9baf000,synth,,,,,,72200,111673,clock gates inferred (818 ICG); 103443 logic cells without buffers and ties; partitions as macros
ipoib_bridge_place_1,ipoib_bridge,7749a9baf000,detail_place,-3.035,-5262.233,0.013,,,,132770,ideal clocks; 6121 failing core_clk endpoints; led by the unbuffered scan_en select slew
eth_port_place_4,eth_port,bd9d8cb457ef,detail_place,-0.083,-11.237,0.013,,,7856,29976,LANE_FIFO_DEPTH 6; scan_en buffered; repair_timing; ideal clocks; every failing endpoint is a tx_data pin
ipoib_bridge_global_place_2,ipoib_bridge,9c1c97e9f1e6,global_place,-0.424,-331.211,,,,,,scan_en buffered; chains stitched after this stage; ideal clocks
ipoib_bridge_place_2,ipoib_bridge,9c1c97e9f1e6,detail_place,-0.146,-111.428,-0.007,,,98128,126564,repair_timing; 1933 failing core_clk endpoints; utilization 78% with macros; ideal clocks
ipoib_bridge_cts_1,ipoib_bridge,9c1c97e9f1e6,cts,,,,,,,,stopped: subtree balance chased core_clk sinks 3.7 ns late; 2380 latency buffers from the tree builder
ipoib_bridge_synth_3,ipoib_bridge,bb13f6b5fba8,synth,,,,,,71400,115304,ABC area script (maps for delay); shortened header pipeline page store and segmentation paths
ipoib_bridge_global_place_3,ipoib_bridge,bb13f6b5fba8,global_place,-0.212,-82.007,,,,,,ideal clocks; before repair_timing
ipoib_bridge_place_3,ipoib_bridge,bb13f6b5fba8,detail_place,-0.054,-9.835,-0.008,,,98081,126487,core_clk figures; 522 failing core_clk endpoints; tx_fclk -92.6 ps against ideal clocks; utilization 78% with macros
ipoib_bridge_cts_2,ipoib_bridge,bb13f6b5fba8,cts,-0.696,-416.8,,,,,,stopped in hold repair (RSZ-0025 at the 75% bound); trunk and spine tree; core_clk insertion 654 ps and hierarchy skew 142 ps at SS before repair
eth_port_route_1,eth_port,bd9d8cb457ef,final,-0.003,,-0.079,,0,,,first routed partition (older clock-tree script); signoff FAIL on a cell and net name clash among others; see eth_port_route_1.rst
eth_port_route_2,eth_port,bd9d8cb457ef,final,0.002,,-0.020,,0,5856,,routed from the stitch stage with the fixed scripts; signoff 20 passed; failed gatesim structure crossings slack electrical exceptions; slack figures are sign-off's
ipoib_bridge_place_4,ipoib_bridge,b0e34b11dab5,detail_place,-0.068,-19.458,0.013,,,,127429,RTL of 6fea75d with the two-part TCP decode; routed partition views of eth_port_route_1; 810 failing core_clk endpoints; ideal clocks
ipoib_bridge_place_5,ipoib_bridge,3006b1950a8a,detail_place,-0.038,-0.057,0.013,,,,123153,registered selects in egress_align egress_issue seg_port_out seg_header; 12 failing core_clk endpoints; ideal clocks; partition views as placement 4
ipoib_bridge_cts_3,ipoib_bridge,b0e34b11dab5,cts,-0.694,-542.4,-0.097,,,,,tree on placement 4 read apart; original script 716 ps insertion and 188 ps spread; slack figures are the window-balance trial's before repair (746 ps insertion); trials not kept
eth_port_route_2_final_2,eth_port,bd9d8cb457ef,final,0.002,,-0.0003,,0,5856,,final stage again with the slew trim (one driver to SL); SIGNOFF OPEN with 25 passed on 2cbd041 (recorded); open slack (hold -0.28 ps FF) and electrical (329 ps slew on one net)
ipoib_bridge_cts_4,ipoib_bridge,3006b1950a8a,cts,-0.042,-1.356,-0.0155,,,99915,137493,split and flattened clock gates; core_clk insertion 562.7 ps and spread 140.1 ps at SS before repair; slack from 7_cts_slow.rpt after repair; hold repair stopped at its 5% bound
ipoib_bridge_route_global_1,ipoib_bridge,3006b1950a8a,global_route,,,,316100,,,137493,probe on the tree 4 database with no congestion iterations; horizontal overflow (M4 202513 M2 79096 M6 31115) in the bank row channels and north strip and over the partitions from the receive lane port buffers; stage runs stopped
ipoib_bridge_cts_5,ipoib_bridge,3006b1950a8a,cts,-0.0716,-10.07,0.0003,,,99983,138313,early leaf flops and SRAM pins lifted; core_clk insertion 562.6 ps and spread 89.1 ps at SS before repair (84.2 ps FF); setup after repair 30 ps worse than tree 4; FF hold -21.2 ps; hold repair at its bound
ipoib_bridge_global_place_2,ipoib_bridge,3006b1950a8a,global_place,-0.096,,,202013,,,,header memories at the east end of the north strip and no port buffers on receive lane inputs; probe overflow 202013 against 249101 for the placement 5 floorplan at the same stage
ipoib_bridge_global_place_3,ipoib_bridge,3006b1950a8a,global_place,-0.1697,,,87180,,,,floorplan variants V1 to V4 (die 369.8 x 375.8 um); V4 overflow 87180 and V3 104128 against 249101 for the base at the same stage; not committed
eth_port_eco_1,eth_port,bd9d8cb457ef,final,0.0027,,0.0031,,0,5864,35913,136 hold buffers and one slew split with every net routed again from its guides; SIGNOFF PASS with 27 passed on 33e90e7 (recorded)
ipoib_bridge_global_place_4,ipoib_bridge,3006b1950a8a,global_place,-0.1665,,,22953,,,,floorplan V6 (pairs (0 4) (2 6) (1 5) (3 7) and header memories at the north strip's east end) with routed partition views; V5 (pair order only) 57242 at -123.5 ps and V3 103093 at -143.9 ps
ipoib_bridge_place_6,ipoib_bridge,3006b1950a8a,detail_place,-0.0017,-0.0031,0.0133,,,98048,122302,V6 with every floorplan blockage soft before legalization and a 50 um reach; core_clk figures (tx_fclk rows read -86 to -97 ps on ideal clocks); V3 at the same stage -76.0 ps with 193 failing
ipoib_bridge_cts_6,ipoib_bridge,3006b1950a8a,cts,-0.0684,-0.2745,-0.0029,,,99652,,V6; core_clk insertion 612.6 ps and spread 111.3 ps (balance delayed the trunk by 32 ps); slack figures from the corner reports (SS setup and FF hold); 5097 hold buffers at the 5% bound
ipoib_bridge_cts_7,ipoib_bridge,3006b1950a8a,cts,-0.0668,-0.2692,0.0001,,,99564,,V6 with the balance kept off the trunk; core_clk insertion 587.5 ps and spread 89.2 ps at SS on placement parasitics; tx_fclk window -1.1 ps at SS; 4616 hold buffers at the 5% bound
ipoib_bridge_route_global_2,ipoib_bridge,3006b1950a8a,global_route,-0.3433,-20.773,-0.0656,2016,,,,route 2 on tree 6 with clock rules stopped after 32 passes; route 3 on tree 7 with every clock rule cleared and five passes: overflow 2016 (M4 880 M2 684 M6 432); slack figures from the stage's two-corner session after setup repair (worst scan_out[31]); hold repair and database not finished at the time of the record
ipoib_bridge_route_global_3,ipoib_bridge,3006b1950a8a,global_route,-0.3781,-45.106,-0.0608,1973,,99622,,route 5 on tree 7: slow corner alone in the stage; five passes and no setup repair (GRT_REPAIR_TIMING=0); slack figures from the corner reports (core_clk SS setup and FF hold); core_clk latency 450.7-657.5 ps and skew 206.7 ps at SS against 434.7-558.6 and 123.9 on placement parasitics; route 4 with fifteen passes left 510 overflow at -583.7 ps before repair and was stopped
ipoib_bridge_route_1,ipoib_bridge,3006b1950a8a,detail_route,,,,,7100,99622,,two router passes (51010 then 7100 violations) on global route 5 with twelve threads in 1 h 35 min; M2 3711 M3 1973 M4 846; most in the south strip and the north strip under the partitions
ipoib_bridge_final_1,ipoib_bridge,3006b1950a8a,final,-0.3041,-66.6255,-0.0548,,7100,99622,135076,first top GDS on detailed route 1; stage corner reports (core_clk SS setup and FF hold); flat -310.0 ps setup and -58.5 ps hold; core_clk insertion 670.7 ps and skew 166.9 ps at SS; scan shift 36 of 36 on the final netlists; SLVT 9.1%
ipoib_bridge_synth_4,ipoib_bridge,3006b1950a8a,synth,,,,,,71507,112371,stock memory step with the flops of ten widened memories renamed after the netlist is written (3278 flops; memory_names.py); equal to the stock netlist but for those names; rtl check passes on it with scan (only the pending row fails); arrays-first and nowiden variants put 800 more record-table endpoints near the period
ipoib_bridge_route_global_4,ipoib_bridge,3006b1950a8a,global_route,-0.2466,-68.9315,-0.0395,1755,,,,route 7 on tree 7: clocks on M5-M7 and the spacing rule kept on upper tree nets; latest top register 609.5 ps against 657.5 (route 5); estimate against SPEF on final 1: spine arm net +61 ps and one south-strip leaf net +54 ps
eth_port_eco_2,eth_port,bd9d8cb457ef,final,0.0026,,-0.0043,0,0,5848,35709,rebuilt from synthesis at b41724e with the current flow; detailed route 18 passes to 0 violations in 52 min; ECO 264 hold buffers one per endpoint; SIGNOFF FAIL 27 passed on slack (hold -4.3 ps FF on 14 endpoints; output setup -0.27 ps FF on tx_data_0[8]); slack figures are sign-off's SS setup and FF hold
ipoib_bridge_cts_8,ipoib_bridge,3006b1950a8a,global_route,-0.2934,-90.4158,-0.0631,1628,,,,south spine trials top10 top16 top17 (see record); figures are top16's global route corner reports (SS setup and FF hold); top10 368 overflow at -187.6 ps on the arrays-first netlist; top17 with lane pin buffers 1856; top16 and top17 trees balanced on a partition view without parasitics
eth_port_eco_3,eth_port,bd9d8cb457ef,final,0.0032,,0.0011,0,0,5902,35767,rebuilt at db98559 on a new machine; ECO hold chains (264 endpoints: 206 one buffer and 58 two) with unchanged port nets keeping their wires; forwarded clock trim at both corners (no fast-corner option needed); slack figures are sign-off's worst setup (FF transmit window) and worst hold (FF); make measure 40 and 40 passed; lane table 8 of 8; scan shift 8 of 8
ipoib_bridge_final_2,ipoib_bridge,3006b1950a8a,final,-0.3328,-136.7488,-0.0277,1870,9117,99822,136777,second top GDS on the current flow (south spine; lane pin buffers; renamed memory flops) in a snapshot; floorplan to detailed route timed on the partition's global-route views; tree insertion 653.7 ps and spread 105.0 ps (estimate); stage corner reports (core_clk SS setup and FF hold); detailed route passes 0 and 1; flat -332.8 ps setup SS and -27.7 ps hold FF; core_clk insertion 692.4 ps and skew 166.6 ps at SS; lane table 32 of 32; SLVT 9.7%; scan shift 36 of 36
ipoib_bridge_cts_9,ipoib_bridge,3006b1950a8a,global_route,-0.2644,-60.6516,-0.0590,1839,,99855,,spine in columns (commit 3c4832f) on the placement of ipoib_bridge_final_2 with the partition final views; tree stage insertion 556.4 ps and spread 87.9 ps (estimate); global route: core_clk SS setup and FF hold from the corner reports; latest top register 578.8 ps; partition pins 235.8 to 274.4 ps; first trial with an east stage: overflow 2086 and latest register 600.6 ps
ipoib_bridge_final_3,ipoib_bridge,3006b1950a8a,final,-0.3110,-128.4961,-0.0658,1839,8919,,136735,third top GDS: spine in columns (commit 3c4832f) on the placement of ipoib_bridge_final_2 with the partition final views in a snapshot; detailed route passes 0 and 1 in 1 h 28 min on eleven threads; stage corner reports (core_clk SS setup and FF hold); flat -311.0 ps setup SS and -65.8 ps hold FF; core_clk insertion 570.1 ps (met) and skew 119.6 ps at SS; lane table 32 of 32; SLVT 10.0%; sign-off and scan shift not run
ipoib_bridge_ir_1,ipoib_bridge,3006b1950a8a,pdn,,,,,,,,25 um M8/M9 mesh and bump map of scripts/bumps.py compared with the 50 um mesh by scripts/ir_probe.tcl on the tree-stage placement of ipoib_bridge_final_3 (probe scale; not sign-off's): VDD worst 106.6 to 86.0 mV at the south trunk; VSS east end 59 to 36 mV
ipoib_bridge_final_4,ipoib_bridge,3006b1950a8a,final,-0.2359,-81.3645,-0.0128,1809,8773,,137927,fourth top GDS and first built by make from the floorplan with the partition final views (commits 81c8514 to ebef03b): 25 um M8/M9 mesh; gates split at 16 flops; nine balance rounds; hold buffers on global routes (1157 before 650 endpoints; FF hold +1.6 ps there); no setup repair on global routes (stopped after 40 minutes); detailed route passes 0 and 1 in 1 h 20 min on twelve threads; flat -235.9 ps setup SS and -12.8 ps hold FF; insertion 573.8 ps and skew 108.9 ps at SS; lane table 32 of 32; SLVT 9.8%; scan shift 36 of 36; full sign-off with --record (see its record)
ipoib_bridge_final_5,ipoib_bridge,3006b1950a8a,final,-0.1247,-8.9237,-0.0084,1809,9037,,138070,fifth top GDS (commit 7dd4d35): floorplan to tree stage of ipoib_bridge_final_4 unchanged; bounded setup repair on global routes (grt_setup.tcl: worst 20% of endpoints; 20 passes; no buffer removal; 214 s) from -203.3 to -94.5 ps; hold buffers 1159 before 654 endpoints; detailed route passes 0 and 1 in 1 h 52 min on eight threads; flat -124.7 ps setup SS and -8.4 ps hold FF; insertion 573.8 ps and skew 109.0 ps at SS; lane table 32 of 32; SLVT 10.9%; scan shift 36 of 36; no sign-off
eth_port_eco_4,eth_port,65a4a177df36,final,0.0031,,0.0013,0,0,5860,35395,rebuilt at 35bc39a on the RTL mended after the freeze (72d3d23); ECO 255 endpoints one hold buffer each; sign-off --only logic decks timing and layout checks without the bench: 19 passed; slack figures are sign-off's worst setup and hold; make measure 40 and 40 passed; lane table 8 of 8; scan shift 8 of 8
ipoib_bridge_final_6,ipoib_bridge,fb05737f6aeb,final,-0.1409,-13.9579,-0.0160,775,7955,,138575,sixth top GDS: rebuilt from synthesis on the mended RTL of 856024a with the flow of final 5 and the final views of eth_port_eco_4; grt_setup -247.9 to -118.8 ps; hold buffers before 456 endpoints; detailed route passes 0 and 1 in 1 h 29 min on eight threads; flat -140.9 ps setup SS and -14.8 ps hold FF; insertion 521.5 ps and skew 103.2 ps at SS; lane table 32 of 32; SLVT 11.8%
eth_port_eco_5,eth_port,ae6b76afe78a,final,0.0041,,-0.0004,0,0,,35275,rebuilt from synthesis at e903350 on eight threads; ECO 202 endpoints then every net routed again (1 h 13 min); sign-off slack failed by 0.37 ps of hold at FF on a scan input; make measure 39 and 1 failed: core_clk skew with the staging SRAM 152.3 ps (SRAM hung above a leaf of clock gates); replaced by eth_port_eco_6
eth_port_eco_6,eth_port,ae6b76afe78a,final,0.0046,,0.0025,0,0,5860,,rebuilt from the tree stage at 50b2593 on eight threads; SRAM tap above a leaf of registers; ECO 317 endpoints then every net routed again (1 h 19 min); make measure 40 and 40; sign-off --record SIGNOFF FAIL 25 passed, electrical: slew 11 pins at SS (321.6 ps) and 50 at FF (335.3 ps) on a BUFx10 net of 133 loads
ipoib_bridge_final_7,ipoib_bridge,aa2114dc472a,final,-0.0634,-7.3318,-0.0124,889,7468,,,seventh top GDS (provisional): from synthesis at 58d29c2 against the final views of eth_port_eco_5 without the routed ECO; placement -16.1 ps; grt_setup -258.2 to -71.8 ps; stage report only; make measure and sign-off not run
eth_port_eco_7,eth_port,ae6b76afe78a,final,0.0044,,0.0032,0,0,,,ECO stage again on the route of eth_port_eco_6 at 40430c3: extraction with the kit's via resistances; slew split at 280 ps at both corners (scan_en_n); 317 hold endpoints; make measure 40/40 SS and 39/40 FF (hold -1.7 ps) before the second hold pass and 40/40 at both corners after it; signoff --only slack electrical: electrical passes and hold/FF -1.7 ps; then second hold pass (9_hold: 46 buffers and their nets routed alone in 290 s): signoff --only slack passes with setup +4.4 ps and hold +3.2 ps; signoff --record at 23efe4d SIGNOFF PASS 26 passed
ipoib_bridge_final_8,ipoib_bridge,73255dd9a24b,final,-0.0887,-7.9811,-0.0021,1242,8294,,145678,eighth top GDS: from synthesis on the RTL of 73255dd at 23efe4d against the final views of eth_port_eco_7; placement -30.6 ps; grt_setup -176.3 to -62.5 ps; 594 hold buffers on global routes; detailed route passes 0 and 1 in 2 h 5 min on eight threads; routed ECO stage 117 hold buffers (FF -6.4 ps before); stage report -83.7 ps setup SS; flat (make measure at d72f7fd) -88.7 ps setup SS and -2.1 ps hold FF; insertion 509.8 ps and skew 83.5 ps at SS; lane table 32 of 32; SLVT 10.7%
ipoib_bridge_synth_5,ipoib_bridge,ab9893893c15,synth,,,,,,79941,172935,receive store with shared pages and 256 frame records (7ea8fe1); zero-wire-load sta at SS on the netlist: store endpoints below zero only the record fields on an unbuffered 256-load net; not laid out
ipoib_bridge_synth_6,ipoib_bridge,53087e70625f,synth,,,,,,80043,174097,RTL of abb0c08 (prefetch allocator mended: ports inside a frame first and other registers only above the reserve of frames in progress); not laid out on the final views
ipoib_bridge_place_7,ipoib_bridge,53087e70625f,detail_place,-0.1483,-406.5,0.0149,,,108108,188001,placement against the partition's placed views (flow stage scripts in order on four threads outside build/); core_clk worst -148.3 ps at u_page_store.u_records.record_next from the walker's free_record; 3268 failing core_clk endpoints (records 2316 and walker 49); TNS over all path groups; report_place worst -213.5 ps on a reset recovery path; not the layout of record
eth_port_eco_8,eth_port,ae6b76afe78a,final,0.0044,,0.0032,0,0,,,partition built again from synthesis for the top's final views; ECO 317 endpoints and 46 second-pass buffers as eth_port_eco_7; signoff without --record: setup +4.358 ps SS and hold +3.225 ps FF as eth_port_eco_7; SIGNOFF FAIL 27 passed: gatesim 23 of 24 (lossless on the final netlist gives no verdict within 20 minutes; the run is longer than at eth_port_eco_7)
ipoib_bridge_final_9,ipoib_bridge,53087e70625f,grt_setup,-0.3402,-695.5,-0.0102,874,,,209933,top on the mended allocator against the final views of eth_port_eco_8; tree insertion 626.7 ps and spread 169.3 ps; global route overflow 874 (M2 449 M4 68 M6 347); stopped by hand in grt_setup at -279.2 ps (4633 endpoints) once 1ff80a1 removed the walker path; not finished
ipoib_bridge_synth_7,ipoib_bridge,7c50d7d22494,synth,,,,,,79697,167654,RTL of 1ff80a1: the walker holds the merged-head bit of a record in a register; head marks and their decoder removed
ipoib_bridge_place_8,ipoib_bridge,7c50d7d22494,detail_place,-0.1152,-57.8,,,,,181633,make ipoib_bridge-place in a worktree against the final views of eth_port_eco_8; core_clk 79 endpoints below 0 worst -75.9 ps (flow table quarter register); records 1 endpoint at -0.3 ps; detail_place worst at a lane output with ideal clocks; a txs register slice on top placed worse (2263 core_clk endpoints) and was not adopted
ipoib_bridge_final_10,ipoib_bridge,7c50d7d22494,route_global,-0.1837,-79.6,-0.0174,1135,,,,top on 1ff80a1 against the final views of eth_port_eco_8 from the placement of ipoib_bridge_place_8; tree -80.0 ps after repair with insertion 606.0 ps and spread 149.2 ps; global route overflow 1135 (M2 495 M4 173 M6 452); not finished
