# ipoib_bridge

`ipoib_bridge` joins one 400G InfiniBand port to four 100G Ethernet ports in
IPoIB connected mode, in ASAP7 at a 1.0 GHz core clock. Toward Ethernet it cuts
IPoIB datagrams of up to 64 KB from a 512-bit AXI4-Stream into TCP segments of
each port's MSS, with rewritten IP and TCP headers. Toward InfiniBand it merges
in-order TCP frames of one flow into datagrams of up to 16 KB. Each Ethernet
port is a hardened partition `eth_port` with forwarded-clock lanes, placed four
times under the top, which holds segmentation, coalescing, bank arbitration and
the APB registers, with 17 SRAM macros in all.

<img src="doc/images/eth_port_place.png" width="160" alt="eth_port placement">
<img src="doc/images/eth_port_route.png" width="160" alt="eth_port routed, M5 and M6">
<img src="doc/images/ipoib_bridge_place.png" width="300" alt="ipoib_bridge placement">
<img src="doc/images/ipoib_bridge_route.png" width="300" alt="ipoib_bridge routed, M6 and M7">

*Left, the placed partition (run `eth_port_place_3`): receive path orange,
transmit path green, buffers blue, staging bank grey. Then the routed
partition after its ECO and second hold pass (run `eth_port_eco_7`): M5 and M6 wires and
power straps, drawn from `final.gds` by `scripts/gds_picture.py`. Then the
top after placement on the RTL of 1ff80a1 (run `ipoib_bridge_place_8`) by unit
(partitions and SRAMs grey; page store pink, segmentation cyan, header
pipeline purple, core registers green, APB orange; blue for buffers and the
cells whose unit the flattened netlist does not name), drawn by
`scripts/layout_picture.py`. Right, the top's eighth GDS
(run `ipoib_bridge_final_8`), M6 and M7 only, drawn by `scripts/gds_picture.py`,
with the four partitions along the north edge.*

The design is **not signed off**. The RTL was frozen at commit 72758f4 and has
changed since for tests that failed on it (specification section 9): the receive deskew's
start marks, also after a frame ended by an error code, the partition's reset paths, the
transmit staging after a transmit reset, and the top's receive store, which lost frames at
line rate. The partition is signed off on the current RTL (`eth_port_eco_7`, SIGNOFF PASS,
26 passed, `signoff run --record -j 4` at 23efe4d). The partition built again from synthesis for the top's final views (`runs/eth_port_eco_8.rst`) has the same slack to the femtosecond, but its sign-off on the tree of bd02813 fails gatesim 23 of 24: `lossless`, lengthened since by its `line_rate_jumbo_own` part, gives no verdict on the final netlist within 20 minutes.

The top's receive store shares each port's 2 KB pages among its frames, with a hold count
per page, and describes every frame by one of 256 frame records; flushed datagrams form a
queue linked through the records (specification section 2.3, commits 70789fb to 7ea8fe1).
Its prefetch allocator refills first the registers of ports inside a frame that may still
take a page, and gives a page to any other register only above the pages that frames in
progress may still take, so every frame started finds its pages also while `m_axis` is held
(abb0c08); a frame whose crossing finds no page would be discarded and counted in
`RX_NO_PAGE`. The runs `held_crossing` of the top bench and of the page store's unit bench
hold `m_axis` while frames that may take two new pages start (verification section 3).

No finished layout of the top exists on this RTL. The walker now holds the merged-head bit
of the record it stands on in a register (1ff80a1), so its take no longer waits for a 256-way
record read; that path had missed the period by 148 ps after placement. The placement of
1ff80a1 against the partition's final views (`runs/ipoib_bridge_place_8.rst`) reads -75.9 ps of
core_clk setup at SS with ideal clocks on 79 endpoints (the flow table's quarter register, the
APB read data and the header former into port 3's `txs_data`), against -148.3 ps and 3,268
endpoints on abb0c08 (`runs/ipoib_bridge_place_7.rst`) and -30.6 ps on the RTL of 73255dd. Its
synthesis gives 167,654 cells and 79,696.6 um2. The top's run on this RTL (`make
ipoib_bridge-final`, `runs/ipoib_bridge_final_10.rst`) continues from that placement. Its tree
stage reads -80.0 ps of setup at SS after repair (-309.9 ps on abb0c08), with 606.0 ps of
core_clk insertion and 149.2 ps of spread over both levels, against limits of 595 ps and
100 ps. Its global route has 1,135 units of overflow and reads -183.7 ps of setup. The
stages after global routing and the sign-off of this run had not finished at this commit. The earlier run on abb0c08 (`runs/ipoib_bridge_final_9.rst`) was stopped in
its global route stage: its tree reached 626.7 ps of insertion and 169.3 ps of spread, and its
global route 874 units of overflow. The last
finished top layout is the eighth GDS (`ipoib_bridge_final_8`), built from synthesis on the
RTL of 73255dd against the partition's final views, with the routed hold ECO stage. It
leaves out the tag buffer change of review R23 (524d56a), the shared-page store and its
allocator's mend, so every figure of the top's layout and sign-off below is of that older
RTL. Flat across the hierarchy it reads -88.7 ps of core_clk setup at SS and -2.1 ps of hold
at FF on one scan input, with a skew of 83.5 ps, 1,242 units of global routing overflow and
8,294 routing violations after two router passes. Its full sign-off run was cut off by the
machine's stop after 14 checks had passed, while size, gatesim, electrical, slack and lvs
had failed or stood open (`runs/ipoib_bridge_final_8.rst`). The flow trims slew in a stage
of its own ahead of a second routed hold pass (1cf6eb7), which no build has completed yet.
The routed ECO stages of the eighth GDS (`eco_top.tcl`, `grt_hold.tcl` and `slew_trim.tcl` in
`flow/scripts`) are stages of `make ipoib_bridge-final`, which runs them on every build.

On the current RTL the top bench passes every sign-off run (36 of 36 items in
`signoff --only lock,design,bench,mutants,coverage` at 1ff80a1, `runs/ipoib_bridge_rtl_2.rst`),
`held_crossing` among them. `lossless` holds minimum frames at line rate on four ports, frames of
2,057 to 2,100 bytes at the least gap, 16 flows shared by the four ports with frames of 60 to
1,600 bytes, and one (`line_rate_mix`) or eight (`line_rate_mix_flows`) flows a port with 2%
of the frames 100 to 1,514 bytes, all with `m_axis` always ready and no frame lost. On the RTL
of 632a9de, where each frame held a 2 KB page, `line_rate_mix` and `line_rate_mix_flows` lost
40 to 52 frames a port to `RX_NO_PAGE` (verification section 3.2). The part
`line_rate_jumbo_own` (eef6cbe), 1,514-byte frames on port 0 merged to 16 KB datagrams beside
minimum frames on ports 1 to 3 that leave alone, forms 16 KB datagrams and loses no frame on
seeds 1 to 6, and lost 8 of 67 and 140 to 151 of 1,268 frames a port on the RTL of 632a9de.
`make bench` at 1ff80a1 passes 12 of 12 (`lossless` 51.1 s, `min_frames` with
`held_crossing` 14.4 s); sign-off counts 81 s for the twelve runs together, over the 40 s
that it asks for.
The receive deskew has a listed miss (`unit-rx-ambiguous` in `signoff/pending`): lanes three words apart, released from a receive reset into back-to-back minimum frames, can lock one frame off and deliver mixed frames.
The page store keeps one listed miss (`make bench-misses`, `bench-line-rate-jumbo`): with 1,514-byte frames of one flow on port 0 beside minimum frames on the other ports, no frame is lost, but no flow reaches the 16 KB flush (228 pressure flushes, chains of at most 34 frames on seed 1), so the run never holds the reader behind a 16 KB datagram. The page store's unit run `line65` misses its own reader bar on seed 3 (`unit-page-store-line65`).

## Targets and results

Each figure names its run in `runs/` and the commit it was made on. A figure
that rests on the SRAMs' typical-only timing view is an estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Workload throughput, lowest port and direction, with `s_axis` beats of TDEST 0, 1, 2 and 3 in turn (one 65,539-byte datagram per port) | >= 96.0 Gb/s | 98.13 Gb/s on the current RTL (the same on abb0c08, 524d56a, 73255dd and 50b2593) | `signoff --only lock,design,bench,mutants,coverage` at the top, 1ff80a1 (`runs/ipoib_bridge_rtl_2.rst`) | met |
| Testbench runs | every run passes | top 36 of 36 items in sign-off at 1ff80a1, `held_crossing` (after `min_frames`) and `lossless` with its `line_rate_mix`, `line_rate_mix_flows` and `line_rate_jumbo_own` parts included; `make bench` 12 of 12 on the same RTL; partition 20 of 20 in its sign-off at 23efe4d. The listed miss of `make bench-misses` (`line_rate_jumbo`) fails, outside these runs. The twelve runs take 81 s together in sign-off, over its 40 s | top sign-off `--only lock,design,bench,mutants,coverage` at 1ff80a1 (`runs/ipoib_bridge_rtl_2.rst`); partition `eth_port_eco_7` sign-off, 23efe4d | met; miss open (`bench-line-rate-jumbo`) |
| Mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20 at 1ff80a1 (the same at d8ae13f); survivors `pg_frame_table.sv:70` (a record's payload offset bit), `hp_flow_table.sv:196` (the timeout walker's slot select), `cdc_handshake.sv:52`, `rx_parser.sv:354` and `pg_bank_arbiter.sv:83`, the first two without a better test yet; partition 30 of 30 and 19 of 20 in its sign-off at 23efe4d | same runs | met; two survivors open |
| Line and branch coverage | 90% each | top 99.74% and 99.23% at 1ff80a1 (`signoff --only coverage`); partition 99.74% and 99.33% in its sign-off at 23efe4d | same commits; in CI | met |
| Model checking of merge protocol and header pipeline | every check passes | every check as expected, 15 of 15 (`flow_merge` 2,982,507 states with shared pages, records, the linked queue and the patch queue; each of the record reserve, page reserve, queue link, slot room and patch room rules removed gives its counterexample) | `make model` at 984f631, whose models this tree holds | met |
| Partition size | about 26,000 planned | 29,976 placed at `LANE_FIFO_DEPTH` 6 | `eth_port_place_4`, 60252e4 | over plan at the smallest depth |
| Top size, own logic synthesized | at most 57,000 | 167,654 cells in the synthesis of the current RTL (`ipoib_bridge_synth_7`, 1ff80a1; 174,097 on abb0c08), buffers, ties, SRAMs and partitions included; the size check was not run on it. On the eighth GDS (RTL of 73255dd) the size check gave about 112,720 (1.1272e+05), buffers and ties aside | `runs/runs.csv` (`ipoib_bridge_synth_7`), `runs/ipoib_bridge_synth_6.rst`; sign-off `size` on `ipoib_bridge_final_8`, d72f7fd | open, listed |
| Partition sign-off | SIGNOFF PASS | current RTL, `eth_port_eco_7`: SIGNOFF PASS, 26 passed (bench 20 of 20, mutants 100% and 95% in control, gatesim 24 of 24, power 26.67 mW, IR 0.42%). `eth_port_eco_6`: SIGNOFF FAIL, 25 passed, `electrical` failed (slew over 320 ps on one net of 133 loads); `eth_port_eco_5` failed `slack` before it. On the RTL before e903350, `eth_port_eco_4`: SIGNOFF PASS, 27 passed | `eth_port_eco_7`, `signoff run --record -j 4`, 23efe4d (`runs/signoff.csv`, `runs/eth_port_eco_7.rst`); `eth_port_eco_6`, 50b2593; `eth_port_eco_4`, 8454ca1 | met |
| Partition setup, SS and FF, routed | >= 0 | +4.4 ps worst (+4.6 ps on `eth_port_eco_6`) | `eth_port_eco_7` sign-off, 23efe4d; `eth_port_eco_6` sign-off, 50b2593 | met |
| Partition hold, routed | >= 0 | +3.2 ps at FF after the second hold pass (-1.7 ps before it, extraction with via resistances); +2.5 ps on `eth_port_eco_6` | `eth_port_eco_7` sign-off, 23efe4d; `eth_port_eco_6` sign-off, 50b2593 | met |
| Transmit window slack per lane | >= 0 | setup 4.4, 4.7, 7.1, 5.9 ps at SS and at least 6.4 ps at FF; hold at least 7.6 ps | `make measure MEASURE_LEVEL=eth_port` on `eth_port_eco_7` after its second hold pass, a746327 | met |
| Receive lane insertion, capture spread | <= 150 ps, <= 25 ps | 135.9 to 140.0 ps, 3.5 to 5.1 ps (SS); 88.2 to 91.6 ps, 3.2 to 4.8 ps (FF) | `make measure MEASURE_LEVEL=eth_port` on `eth_port_eco_7` after its second hold pass, a746327 (the same before it, 40430c3) | met |
| Transmit data-to-clock skew, hand-off table | within +-50 ps | -34.4 to +7.2 ps (SS), -19.0 to +5.2 ps (FF) | same run (`doc/lanes_eth_port.rst`) | met |
| Partition DRC, LVS (pin trace), routing, IR, power | clean | DRC, LVS and routing pass; static IR drop 0.42% (2.94 mV); power 26.67 mW | `eth_port_eco_7` sign-off, 23efe4d (the same on `eth_port_eco_6`, 50b2593) | met |
| Partition slew | <= 320 ps | no violation at any corner (electrical passes but for the stale pending row, removed since) | `eth_port_eco_7` sign-off, 23efe4d | met |
| Gate simulation from random starts | every run | partition 24 of 24 on `eth_port_eco_7`; top 23 of 24 on the eighth GDS: the final netlist's `lossless` gave no verdict within its 20-minute time-out | `eth_port_eco_7` sign-off, 23efe4d; top sign-off on `ipoib_bridge_final_8`, d72f7fd (run cut off) | partition met; top open (`ipoib_bridge:gatesim`) |
| Top die | about 360 x 320 um | 369.8 x 380.2 um, set by the top's cell area (the stack of partitions, north strip, bank row and south strip needs 370.0 um) | `ipoib_bridge_final_2` and `ipoib_bridge_final_4` floorplans | over plan by 22% in area; follows from the top's own logic at twice its plan (`ipoib_bridge:size`) |
| Top setup at SS, core_clk, placed | within 5% of the period (-50 ps) | -75.9 ps on the current RTL (1ff80a1) against the partition's final views, 79 endpoints (flow table, APB read data, header former to port 3); -148.3 ps on abb0c08 (3,268 endpoints, 2,316 in the records' update from the walker's record read); -30.6 ps on the RTL of 73255dd, -16.1 ps on the RTL of 58d29c2 | `ipoib_bridge_place_8` (`runs/ipoib_bridge_place_8.rst`, SS, placement parasitics, ideal clocks), 1ff80a1; `ipoib_bridge_place_7`, d8ae13f; `ipoib_bridge_final_8` placement, 23efe4d; `ipoib_bridge_final_7`, 58d29c2 | open: 25.9 ps beyond the bound, below the figure of 73255dd |
| Top core_clk insertion, hierarchy skew | <= 595 ps, <= 100 ps | 556.4 ps, 87.9 ps at SS at the tree stage (placement parasitics): partition pins at 233.9 to 276.9 ps plus 279.5 ps inside the partition; on global routes 578.8 ps and 112.4 ps (top registers 466.4 to 578.8 ps, partition pins 235.8 to 274.4 ps) | `ipoib_bridge_cts_9` on the placement of `ipoib_bridge_final_2`, 3c4832f | insertion met to global route; skew open by 12.4 ps there; not routed |
| Scan chains shift | every chain | 8 of 8 partition on its final netlist (2,630 shift cycles, `eth_port_eco_7`); 36 of 36 top on the eighth GDS's final netlist with the partition's (10,448 shift cycles) | `make scan-shift-eth_port SCAN_STAGE=final` on `eth_port_eco_7` (3a8d713) and `ipoib_bridge_final_8` (`make scan-shift-ipoib_bridge SCAN_STAGE=final`, 14aa6a3) | met |
| No unknown control output after reset | every output | 18 of 18 on the flush-queue change (the fault run fails 1 of 18 as it should at 50b2593) | `make reset-x` on the tree of this commit's RTL; `make reset-x-fault`, 50b2593 (in CI from 084ae70) | met |
| Partition SLVT share | <= 28% | 12.0% of 35,563 cells | `make measure MEASURE_LEVEL=eth_port` on `eth_port_eco_7`, a746327 | met |
| Top global routing overflow | 0 | 1,242 after five rip-up passes (M2 302, M4 389, M6 538); 889 on final 7, 775 on final 6 | `ipoib_bridge_final_8`, 23efe4d | open |
| Top detailed routing | no violation | 8,294 after the router's passes 0 and 1 (55,495 after pass 0); 7,468 on final 7, 7,955 on final 6 | `ipoib_bridge_final_8`, 23efe4d | open |
| Top GDS | every level | `final.gds` built by `make` from synthesis on the RTL of 73255dd against the final views of `eth_port_eco_7`, with the routed hold ECO stage, the partition's GDS merged, SRAMs as black boxes | `ipoib_bridge_final_8`, 23efe4d (eighth GDS, `runs/ipoib_bridge_final_8.rst`) | first pass, with the routing violations above |
| Top setup at SS, core_clk, routed | >= 0 | -88.7 ps flat across the hierarchy (-8.0 ns), -83.7 ps in the top's stage report (363 endpoints, -6.9 ns); -140.9 ps on the sixth GDS, -124.7 ps on the fifth (RTL before the page store repair) | `make measure` on `ipoib_bridge_final_8`, d72f7fd (RTL of 73255dd) | open |
| Top hold, core_clk, routed | >= 0 | -2.1 ps at FF flat (one endpoint) and -0.3 ps at SS, after the routed hold ECO stage (117 buffers; -6.4 ps before it); -14.8 ps at FF on the sixth GDS, -8.4 ps on the fifth | `make measure` on `ipoib_bridge_final_8`, d72f7fd (RTL of 73255dd) | open |
| Top core_clk insertion, hierarchy skew, routed | <= 595 ps, <= 100 ps | insertion 509.8 ps at SS (370.6 ps at FF); skew 83.5 ps over 59,059 registers at SS (78.2 ps at FF), 99.0 ps with the 21 SRAM clock pins | `make measure` on `ipoib_bridge_final_8`, d72f7fd (RTL of 73255dd) | met |
| Receive lanes at the top, routed | insertion <= 150 ps, spread <= 25 ps | 142.9 to 147.3 ps, 3.5 to 5.1 ps at SS on every port (93.9 to 97.6 ps at FF) | `make measure` on `ipoib_bridge_final_8`, d72f7fd (RTL of 73255dd) | met |
| Skew in other domains at the top, routed | <= 80 ps | tx_clk 13.9 ps, pclk 45.3 ps at SS | `make measure` on `ipoib_bridge_final_8`, d72f7fd (RTL of 73255dd) | met |
| Top SLVT share | <= 28% | 10.7% of the top's 145,678 cells | `make measure` on `ipoib_bridge_final_8`, d72f7fd (RTL of 73255dd) | met |
| Transmit data-to-clock skew at the top, hand-off table | within +-50 ps | -40.3 to +5.9 ps (SS), -22.3 to +6.1 ps (FF), 32 of 32 (`doc/lanes_ipoib_bridge.rst`) | `make measure` on `ipoib_bridge_final_8`, d72f7fd (RTL of 73255dd) | met; flat timing passes the transmit window's hold (at least 1.7 ps at SS), while the top's stage report alone reads down to -2.2 ps there |
| Top static IR drop | <= 2.0% a rail (top share) | 4.44% VDD and 4.55% VSS on the sixth GDS, worst at the header register files (`u_state1`, `u_state2`); 4.11% and 7.58% on the second GDS | sign-off `ir` on `ipoib_bridge_final_6`, 15c5ede; `ipoib_bridge_final_2` | open (`ipoib_bridge:ir`): the 25 um mesh did not lower the worst VDD spot |
| Top sign-off | SIGNOFF PASS | eighth GDS, full run with `--record` cut off by the machine's stop: 14 checks passed (lock, design, bench 36 of 36, structure, equiv, coverage, placement, rtl, mutants, crossings, grid, power, parasitics, corners); open on their rows size (112,720 cells), electrical (102 pins at SS and FF), slack (setup -83.7 ps SS, hold -2.06 ps FF, output hold -2.2 ps SS), lvs (304 shorts); gatesim failed (`lossless` on the final netlist timed out); drc, ir, routing, macros, clocks, sdc, constrained, exceptions, levels, goals and faults had not reported | `signoff run --record -j 12` on `ipoib_bridge_final_8` from the tree of d72f7fd (`runs/ipoib_bridge_final_8.rst`) | open |
| RTL freeze | declared | frozen at 72758f4 (specification section 9) | | met |

## Building and testing

The tools come with the machine: `signoff` (the project's sign-off command),
OpenROAD and ORFS, Yosys with slang, Verilator, Icarus and rumur (Debian package `rumur`, which `make model` needs and CI does not run).

| Command | What it does |
|---|---|
| `.ci/run` | the CI checks (calls `make ci`) in six groups side by side; ends with `N passed, N failed`. Its 16 steps then took 105 minutes on a machine loaded by other runs, in four groups with the unit tests (64 minutes) still inside the flow group; they now run in a group of their own, with the two bump map steps. On a clean clone of 655e8e0 with an empty HOME, on a machine running the top's flow beside it, the 18 steps passed in 1,818 s. The four-state reset check and its fault run joined the unit group at 084ae70 (20 steps), and the page store's unit bench (inside the step `unit`) and its fault run (step `page_store_fault`, in a group of its own) at a27fe70 (21 steps). A run of `.ci/run` on a clean clone of a27fe70 with an empty HOME and no other environment gave 20 passed, 1 failed in 2,523 s (flow group the longest, `page_store_fault` 475 s): `unit` failed only at the transmit bench, which finds the kit's cell models through `FLOW_HOME`, and `make unit` in that clone with `FLOW_HOME` set then passed (531 s for the part left) |
| `make model` | both Murphi models and their expected counterexamples (about 5 minutes) |
| `make unit` | unit testbenches of the shared modules and units, the page store's (`make unit-page-store`) included; `make unit-page-store-fault` runs that bench on a copy of the page pool that refills one prefetch register a cycle and must fail. The header pipeline's bench (`make unit-header-pipeline`) runs only by hand and is not in CI |
| `make bench` | the top-level testbench without `signoff` |
| `make bench-misses` | the listed miss of the top-level testbench (`line_rate_jumbo`), which fails on this RTL |
| `make eth_port-report`, `make ipoib_bridge-place` | synthesis to detailed placement of a level |
| `make eth_port-final`, `make ipoib_bridge-final` | clock trees, routing, fill, database, SPEF and GDS of a level; the top runs as a first pass (five rip-up passes with overflow allowed, a bounded setup repair and hold buffers on global routes, detailed routing passes 0 and 1), then hold buffers on the routed database with only their nets routed, SLVT flavours for the drivers of nets over slew, and a second such hold pass, set in `flow/backend.mk` |
| `make eth_port-eco` | hold and slew buffers on the routed partition, then every signal net routed again from its guides (about two hours on eight threads); the partition's final stage takes its database |
| `make scan-shift`, `make reset-x`, `make measure` | the project's own checks: scan shift, four-state reset, flat timing and clock targets |
| `openroad scripts/route_probe.tcl` | global route probe without congestion iterations on a placed database (`PROBE_DB`), overflow by layer and 25 um square; `scripts/congestion_picture.py` draws its report over the macros |
| `python3 scripts/bumps.py --die W H --toml signoff/ipoib_bridge.toml` | writes the top's bump map into its sign-off configuration; CI holds the configuration to it |
| `openroad scripts/ir_probe.tcl` | static drop of the top grid (or of today's grid definitions laid on a database, `REGRID=1`) from the bump map, by 25 um square; a probe for comparing grids, not a sign-off figure |
| `make signoff` | every level to GDS, `signoff run` on each, then the own checks (hours) |

`build/` is a link to a folder under `/var/cache` and is never committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (synchronizers, FIFOs, wrappers), `eth_port/`, `top/` |
| `model/macros/` | behavioural models of the three SRAM macros |
| `tb/` | top-level testbench and reference model |
| `tests/` | unit testbenches, test inputs in `tests/cases/` |
| `murphi/` | Murphi models of the coalescing protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's flow stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table, verification |
| `runs/` | run table and records |
