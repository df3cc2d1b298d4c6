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

*Left, the placed partition (run `eth_port_place_3`): receive path orange,
transmit path green, buffers blue, staging bank grey. Right, the routed
partition (run `eth_port_route_2`): M5 and M6 wires and power straps, drawn
from `final.gds` by `scripts/gds_picture.py`.*

The design is **not signed off**. The partition is routed to GDS, and its
sign-off run on the current sources (`eth_port_route_2`, final stage 2)
leaves two misses, both listed in `signoff/pending`: a hold of -0.28 ps at
FF on one core_clk endpoint and one 85-load net at 329 ps of slew against
320. Gate simulation from random starts passes since the testbench gives each
reset pin an asserting edge at power-on. An ECO stage (`make eth_port-eco`)
places the hold and slew buffers, but its incremental detailed routing did
not converge, so the final stage does not use it yet. The top is placed at
-37.6 ps of core_clk slack (run `ipoib_bridge_place_5`, within 5% of the
period); its clock tree meets the insertion target (562.7 ps against 595)
but not the skew (140.1 ps against 100, run `ipoib_bridge_cts_4`), and hold
repair stops at its bound, so the top has no routing and no GDS.
The RTL is not frozen.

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
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 passed, open slack and electrical | `eth_port_route_2` final stage 2, `signoff run --record`, 2cbd041 | open |
| Partition setup, SS and FF, routed | >= 0 | +1.5 ps worst (transmit window) | `eth_port_route_2` sign-off, 2cbd041 | met |
| Partition hold, routed | >= 0 | -0.28 ps at FF on one core_clk endpoint | `eth_port_route_2` sign-off, 2cbd041 | open |
| Transmit window slack per lane, SS | >= 0 | 3.7, 5.4, 6.7, 4.9 ps | `eth_port_route_2` match log | met |
| Receive lane insertion, capture spread | <= 150 ps, <= 25 ps | 135.5 to 138.0 ps, 2.7 to 3.3 ps (SS) | `eth_port_route_2` corner report | met |
| Transmit data-to-clock skew, hand-off table | within +-50 ps | -51.0 to +23.1 ps (SS), -28.7 to +18.5 ps (FF) | `make measure MEASURE_LEVEL=eth_port` on `eth_port_route_2` | open on lane 0 at SS by 1.0 ps (the table takes early data against the late clock with OCV and no common-path credit; sign-off's window check passes; not reconciled in detail) |
| Partition DRC, LVS (pin trace), routing, IR, power | clean | pass, 26.84 mW | `eth_port_route_2` sign-off, 2cbd041 | met |
| Partition slew | <= 320 ps | 329 ps on one 85-load net after the flavour trim | `eth_port_route_2` sign-off, 2cbd041 | open (the ECO stage's split did not route clean) |
| Gate simulation from random starts | every run | 22 of 22 | `eth_port_route_2` sign-off, 2cbd041 | met |
| Top setup at SS, core_clk, placed | within 5% of the period (-50 ps) | -37.6 ps, 12 endpoints | `ipoib_bridge_place_5`, 72758f4 RTL | met |
| Top core_clk insertion, hierarchy skew | <= 595 ps, <= 100 ps | 562.7 ps, 140.1 ps (tree stage at SS, placement 5, before repair) | `ipoib_bridge_cts_4` | insertion met, skew open |
| Scan chains shift | every chain | 8 of 8 partition, 36 of 36 top | `make scan-shift`, d820a83 | met on placed netlists |
| No unknown control output after reset | every output | 18 of 18 | `make reset-x`, a9c81ef | met |
| Partition SLVT share | <= 28% | 12.0% of 35,776 cells | `make measure MEASURE_LEVEL=eth_port` on `eth_port_route_2` | met |
| Top routing, GDS, flat timing, SLVT share at the top | specification | not run | | open |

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
| `make eth_port-final`, `make ipoib_bridge-final` | clock trees, routing, fill, database, SPEF and GDS of a level |
| `make eth_port-eco` | hold and slew buffers on the routed partition, with the changed nets routed again (does not yet route clean, and the final stage does not take it) |
| `make scan-shift`, `make reset-x`, `make measure` | the project's own checks: scan shift, four-state reset, flat timing and clock targets |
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
