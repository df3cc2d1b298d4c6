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

The design is **not signed off**. The partition has been taken through clock
trees and global routing with every clock met at SS; its detailed routing and
the first full `signoff` run are in progress. The top is placed at -54 ps of
core_clk slack (ideal clocks, run `ipoib_bridge_place_3`), and its first clock
tree was stopped (run `ipoib_bridge_cts_1`). Open items stand in `signoff/pending`. The RTL is not
frozen.

## Targets and results

Each figure names its run in `runs/` and the commit it was made on. A figure
that rests on the SRAMs' typical-only timing view is an estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Workload throughput, lowest port and direction | >= 96.0 Gb/s | 98.13 Gb/s | `make bench`, 30b649e | met |
| Testbench runs | 11 of 11 pass | 10 of 11 (long_headers fails: IP options past 24 bytes) | `make bench`, 30b649e | open, listed |
| Mutants caught, all modules | 26 of 30 | top 25 of 30, partition passes | `signoff --only mutants` on the RTL landed in 30b649e, run before its last edits | open at the top, listed |
| Line and branch coverage | 90% each | top 99.5% and 99.2%, partition passes | `signoff --only coverage`, the same RTL | met (not yet in CI) |
| Model checking of merge protocol and header pipeline | every check passes | every check as expected | `make model`, 30b649e | met |
| Partition size | about 26,000 planned | 29,976 placed at `LANE_FIFO_DEPTH` 6 | `eth_port_place_4`, 60252e4 | over plan at the smallest depth |
| Top size, own logic synthesized | at most 57,000 | 103,443 | `ipoib_bridge_synth_2` | open, listed |
| Partition setup at SS, core and lane clocks | >= 0 | 0 ps after global route | back-end stage `8_grt` on 938ca93 | met before detailed routing |
| Transmit data to forwarded clock | within +-50 ps | -56.8 to +22.7 ps after global route | back-end stage `8_grt` on 938ca93 | open by 7 ps |
| Receive lane insertion, capture spread | <= 150 ps, <= 25 ps | 143.0 to 145.4 ps, 2.0 to 3.2 ps | back-end stage `8_grt` on 938ca93 | met before detailed routing |
| Top setup at SS, core_clk, placed | within 5% of the period (-50 ps) | -54 ps, 522 endpoints | `ipoib_bridge_place_3`, 938ca93 | open by 4 ps |
| Scan chains shift | every chain | 8 of 8 partition, 36 of 36 top | `make scan-shift`, d820a83 | met on placed netlists |
| No unknown control output after reset | every output | not elaborated by Icarus on the current RTL | `make reset-x`, 938ca93 | open, listed |
| Hold at FF, core_clk insertion and skew across levels, SLVT share, IR drop, DRC, LVS | specification | not measured on a routed design | | open |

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
