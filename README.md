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
partition after its ECO (run `eth_port_eco_1`): M5 and M6 wires and power
straps, drawn from `final.gds` by `scripts/gds_picture.py`. Then the top
after its clock tree on floorplan V6 (run `ipoib_bridge_cts_7`) by unit
(partitions and SRAMs grey; page store cyan, segmentation brown, header
pipeline green, core registers orange, APB red, buffers and other cells
blue), drawn by `scripts/layout_picture.py`. Right, the top's first GDS
(run `ipoib_bridge_final_1`), M6 and M7 only, with the four partitions
along the north edge.*

The design is **not signed off**. The partition `eth_port` is signed off:
SIGNOFF PASS with 27 checks passed on its routed database after the hold and
slew ECO (run `eth_port_eco_1`). The top has been taken once through every
stage to a GDS and a sign-off run, as a first pass that goes on past its
open problems (run `ipoib_bridge_final_1`). On floorplan V6 it places at
-1.7 ps (`ipoib_bridge_place_6`) and its clock tree meets insertion and
spread on placement parasitics (`ipoib_bridge_cts_7`). Global routing then
leaves 1,973 units of overflow after five rip-up passes, and the tree reads
about 85 ps slower and 80 ps more skewed on routed parasitics than on the
estimate that it was built for (`ipoib_bridge_route_global_3`). Two passes of
detailed routing leave 7,100 violations (`ipoib_bridge_route_1`). The final
database reads -304.1 ps of core_clk setup at SS and -54.8 ps of hold at FF.
Its first sign-off run passes lock, design, bench, coverage, mutants,
equivalence, placement and grid, leaves size open, and fails lvs (257
shorts from the routing violations), rtl (43 registers whose next state
differs from the RTL, not yet read), and the final netlist's gate
simulation (one test without a verdict in 20 minutes). Its timing, power,
drc and routing checks had not finished at the time of this table. The RTL is frozen at commit 72758f4.

## Targets and results

Each figure names its run in `runs/` and the commit it was made on. A figure
that rests on the SRAMs' typical-only timing view is an estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Workload throughput, lowest port and direction | >= 96.0 Gb/s | 98.13 Gb/s | `signoff` bench, 72758f4 (top RTL of `ipoib_bridge_place_5`) | met |
| Testbench runs | every run passes | 11 of 11 | `signoff` bench, 72758f4 | met |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20, partition 30 of 30 and 19 of 20 | `signoff --only mutants`, 72758f4 | met (top at the bar exactly) |
| Line and branch coverage | 90% each | top 99.64% and 99.35%, partition 99.47% and 99.30% | `signoff --only coverage`, 72758f4; in CI | met |
| Model checking of merge protocol and header pipeline | every check passes | every check as expected | `make model`, 30b649e | met |
| Partition size | about 26,000 planned | 29,976 placed at `LANE_FIFO_DEPTH` 6 | `eth_port_place_4`, 60252e4 | over plan at the smallest depth |
| Top size, own logic synthesized | at most 57,000 | 103,443 by the size check on the RTL of `ipoib_bridge_synth_2`; 112,371 cells with buffers in the synthesis of `ipoib_bridge_place_5` (size check not rerun) | `ipoib_bridge_synth_2`, `ipoib_bridge_place_5` | open, listed |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | `eth_port_eco_1`, `signoff run --record`, 33e90e7 | met |
| Partition setup, SS and FF, routed | >= 0 | +2.7 ps worst (transmit window) | `eth_port_eco_1` sign-off, 33e90e7 | met |
| Partition hold, routed | >= 0 | +3.1 ps worst (FF) | `eth_port_eco_1` sign-off, 33e90e7 | met (flat timing at the top may read a few ps less; not run) |
| Transmit window slack per lane, SS | >= 0 | 2.7, 5.0, 6.5, 6.6 ps | `eth_port_eco_1` match log, 97f9904 | met |
| Receive lane insertion, capture spread | <= 150 ps, <= 25 ps | 135.8 to 139.2 ps, 2.6 to 3.4 ps (SS); 87.7 to 89.8 ps, 2.2 to 2.9 ps (FF) | `make measure MEASURE_LEVEL=eth_port` on `eth_port_eco_1`, 33e90e7 | met |
| Transmit data-to-clock skew, hand-off table | within +-50 ps | -51.5 to +24.1 ps (SS), -31.2 to +16.9 ps (FF) | `make measure MEASURE_LEVEL=eth_port` on `eth_port_eco_1`, 33e90e7 | open on lanes 0 and 1 at SS by 0.9 and 1.5 ps (the table takes early data against the late clock with OCV and no common-path credit; sign-off's window check passes; not reconciled in detail) |
| Partition DRC, LVS (pin trace), routing, IR, power | clean | pass, 26.85 mW | `eth_port_eco_1` sign-off, 33e90e7 | met |
| Partition slew | <= 320 ps | no violation | `eth_port_eco_1` sign-off, 33e90e7 | met (the 85-load net is split by the ECO stage) |
| Gate simulation from random starts | every run | 22 of 22 | `eth_port_eco_1` sign-off, 33e90e7 | met |
| Top die | about 360 x 320 um | 369.8 x 375.8 um, set by the stack of partitions, north strip, bank row and south strip | `ipoib_bridge_global_place_4`, b0f3b7d | over plan by 21% in area; follows from the top's own logic at twice its plan (`ipoib_bridge:size`) |
| Top setup at SS, core_clk, placed | within 5% of the period (-50 ps) | -1.7 ps, 4 endpoints (floorplan V6) | `ipoib_bridge_place_6`, 3006b19 RTL, b0f3b7d | met |
| Top core_clk insertion, hierarchy skew | <= 595 ps, <= 100 ps | 587.5 ps, 89.2 ps at SS (tree stage, placement parasitics, before repair) | `ipoib_bridge_cts_7`, 8132c32 | met before routing; after repair -66.8 ps setup at SS (44 endpoints), +0.1 ps hold at FF, transmit window -1.1 ps at SS |
| Scan chains shift | every chain | 8 of 8 partition on its final netlist (`eth_port_eco_1`, 2,629 shift cycles), 36 of 36 top on the top's final netlist with the partition's (9,908 shift cycles) | `scripts/scan_shift.sh` on 33e90e7 and on `ipoib_bridge_final_1`, 00dc29d | met |
| No unknown control output after reset | every output | 18 of 18 | `make reset-x`, a9c81ef | met |
| Partition SLVT share | <= 28% | 12.0% of 35,913 cells | `make measure MEASURE_LEVEL=eth_port` on `eth_port_eco_1`, 33e90e7 | met |
| Top global routing overflow | 0 | 1,973 after five rip-up passes (M4 883, M2 641, M6 425); 510 after fifteen, at -583.7 ps | `ipoib_bridge_route_global_3` (routes 4 and 5), 00dc29d | open |
| Top detailed routing | no violation | 7,100 after the router's passes 0 and 1 (M2 3,711, M3 1,973, M4 846) | `ipoib_bridge_route_1`, 00dc29d | open |
| Top GDS | every level | `final.gds` with the partition's GDS merged, SRAMs as black boxes | `ipoib_bridge_final_1`, 00dc29d | first pass, with the routing violations above |
| Top setup at SS, core_clk, routed | >= 0 | -304.1 ps, 1,205 endpoints (stage report); -310.0 ps flat across the hierarchy | `ipoib_bridge_final_1`, `make measure`, 00dc29d | open |
| Top hold at FF, core_clk, routed | >= 0 | -54.8 ps (stage report); -58.5 ps flat across the hierarchy | `ipoib_bridge_final_1`, `make measure`, 00dc29d | open |
| Top core_clk insertion, hierarchy skew, routed | <= 595 ps, <= 100 ps | 670.7 ps, 166.9 ps over registers (186.0 ps with SRAM clock pins) at SS; skew 156.6 ps at FF | `make measure` on `ipoib_bridge_final_1`, 00dc29d | open |
| Receive lanes at the top, routed | insertion <= 150 ps, spread <= 25 ps | 137.6 to 141.1 ps, 2.6 to 3.4 ps at SS on every port | `make measure` on `ipoib_bridge_final_1`, 00dc29d | met |
| Skew in other domains at the top, routed | <= 80 ps | tx_clk 12.5 ps, rx_fclk 7.3 to 9.0 ps over all registers, pclk 46.9 ps at SS | `make measure` on `ipoib_bridge_final_1`, 00dc29d | met |
| Top SLVT share | <= 28% | 9.1% of the top's 135,076 cells (partition 12.0%) | `make measure` on `ipoib_bridge_final_1`, 00dc29d | met |
| Transmit data-to-clock skew at the top, hand-off table | within +-50 ps | -51.7 to +24.7 ps (SS), -31.2 to +17.2 ps (FF); lanes 0 and 1 of every port at SS outside by up to 1.7 ps | `make measure` on `ipoib_bridge_final_1`, 00dc29d | open (as at the partition; the table takes early data against the late clock with OCV and no common-path credit) |
| Top sign-off | SIGNOFF PASS | 8 passed, size open, lvs, rtl and gatesim failing, timing, power, routing and drc not finished (crossings and structure pass on the configuration of f609fe8) | `signoff run` on `ipoib_bridge_final_1`, 00dc29d | open |
| RTL freeze | declared | frozen at 72758f4 (specification section 9) | | met |

## Building and testing

The tools come with the machine: `signoff` (the project's sign-off command),
OpenROAD and ORFS, Yosys with slang, Verilator, Icarus and rumur.

| Command | What it does |
|---|---|
| `.ci/run` | the CI checks (calls `make ci`) in five groups side by side; ends with `N passed, N failed`. Its 16 steps took 105 minutes on a machine loaded by other runs, in four groups with the unit tests (64 minutes) still inside the flow group; they now run in a group of their own |
| `make model` | both Murphi models and their expected counterexamples (about 5 minutes) |
| `make unit` | unit testbenches of the shared modules and units |
| `make bench` | the top-level testbench without `signoff` |
| `make eth_port-report`, `make ipoib_bridge-place` | synthesis to detailed placement of a level |
| `make eth_port-final`, `make ipoib_bridge-final` | clock trees, routing, fill, database, SPEF and GDS of a level; the top runs as a first pass (five rip-up passes with overflow allowed, no setup repair on global routes, detailed routing passes 0 and 1), set in `flow/backend.mk` |
| `make eth_port-eco` | hold and slew buffers on the routed partition, then every signal net routed again from its guides (about two hours on eight threads); the partition's final stage takes its database |
| `make scan-shift`, `make reset-x`, `make measure` | the project's own checks: scan shift, four-state reset, flat timing and clock targets |
| `openroad scripts/route_probe.tcl` | global route probe without congestion iterations on a placed database (`PROBE_DB`), overflow by layer and 25 um square; `scripts/congestion_picture.py` draws its report over the macros |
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
