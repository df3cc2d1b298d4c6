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

*The placed partition (run `eth_port_place_3`): receive path orange, transmit
path green, buffers blue, staging bank grey.*

The design is **not signed off**. The partition is routed to GDS and its
second full `signoff` run passed 20 checks (run `eth_port_route_2`); its
remaining misses are a 0.28 ps hold at FF, one slew-limited net, and a
gate-simulation failure from a random start that traces to the top's egress
RTL. The top is placed (run `ipoib_bridge_place_3`, -54 ps of core_clk slack
with ideal clocks); its clock tree is not yet built to target (run
`ipoib_bridge_cts_2`: 654 ps insertion against 595, stopped in hold repair),
so the top has no GDS. Open items stand in `signoff/pending`. The RTL is not
frozen.

## Targets and results

Each figure names its run in `runs/` and the commit it was made on. A figure
that rests on the SRAMs' typical-only timing view is an estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Workload throughput, lowest port and direction | >= 96.0 Gb/s | 98.13 Gb/s | `signoff` bench, a9c81ef (`eth_port_route_2`) | met |
| Testbench runs | every run passes | 11 of 11 | `signoff` bench, a9c81ef | met |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20, partition 30 of 30 and 19 of 20 | `signoff --only mutants`, 91ef647 | met (top at the bar exactly) |
| Line and branch coverage | 90% each | top 99.63% and 99.33%, partition 99.47% and 99.30% | `signoff --only coverage`, 91ef647; in CI | met |
| Model checking of merge protocol and header pipeline | every check passes | every check as expected | `make model`, 30b649e | met |
| Partition size | about 26,000 planned | 29,976 placed at `LANE_FIFO_DEPTH` 6 | `eth_port_place_4`, 60252e4 | over plan at the smallest depth |
| Top size, own logic synthesized | at most 57,000 | 103,443 | `ipoib_bridge_synth_2` | open, listed |
| Partition setup, SS and FF, routed | >= 0 | +1.5 ps worst (transmit window) | `eth_port_route_2` sign-off, a9c81ef | met |
| Partition hold, routed | >= 0 | -0.28 ps at FF on one core_clk endpoint | `eth_port_route_2` sign-off | open |
| Transmit window slack per lane, SS | >= 0 | 3.7, 5.4, 6.7, 4.9 ps | `eth_port_route_2` match log | met |
| Receive lane insertion, capture spread | <= 150 ps, <= 25 ps | 135.5 to 138.0 ps, 2.7 to 3.3 ps (SS) | `eth_port_route_2` corner report | met |
| Partition DRC, LVS (pin trace), routing, IR, power | clean | pass, 26.84 mW | `eth_port_route_2` sign-off | met |
| Partition slew | <= 320 ps | 337 ps on one 86-load net | `eth_port_route_2` sign-off | open (trim added, not yet run) |
| Gate simulation from random starts | every run | fails from seed 3 (egress assertion) | `eth_port_route_2` sign-off | open |
| Top setup at SS, core_clk, placed | within 5% of the period (-50 ps) | -54 ps, 522 endpoints | `ipoib_bridge_place_3`, 938ca93 | open by 4 ps |
| Top setup at SS, core_clk, placed, current RTL | within 5% of the period (-50 ps) | -68 ps, 810 endpoints | `ipoib_bridge_place_4`, 6fea75d RTL | open by 18 ps (paths not yet read) |
| Top core_clk insertion, hierarchy skew | <= 595 ps, <= 100 ps | 654 ps, 142 ps (estimate at the tree stage) | `ipoib_bridge_cts_2`, 91ef647 | open |
| Scan chains shift | every chain | 8 of 8 partition, 36 of 36 top | `make scan-shift`, d820a83 | met on placed netlists |
| No unknown control output after reset | every output | 18 of 18 | `make reset-x`, a9c81ef | met |
| Top routing, GDS, flat timing, SLVT share at the top | specification | not run | | open |

## Building and testing

The tools come with the machine: `signoff` (the project's sign-off command),
OpenROAD and ORFS, Yosys with slang, Verilator, Icarus and rumur.

| Command | What it does |
|---|---|
| `.ci/run` | the CI checks (calls `make ci`); ends with `N passed, N failed`; about 40 minutes before mutants joined, and mutants add about 33 minutes at both levels (not yet timed together) |
| `make model` | both Murphi models and their expected counterexamples (about 5 minutes) |
| `make unit` | unit testbenches of the shared modules and units |
| `make bench` | the top-level testbench without `signoff` |
| `make eth_port-report`, `make ipoib_bridge-place` | synthesis to detailed placement of a level |
| `make eth_port-final`, `make ipoib_bridge-final` | clock trees, routing, fill, database, SPEF and GDS of a level |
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
