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

The design is **not signed off**. Both levels are synthesized and placed on their
floorplans; clock trees, routing and the full `signoff` run are still to come.
Open items stand in `signoff/pending`. The RTL is not frozen, and mutants and
coverage join CI once every bench run passes.

## Targets and results

Each figure names its run in `runs/` and the commit it was made on. A figure
that rests on the SRAMs' typical-only timing view is an estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Workload throughput, lowest port and direction | >= 96.0 Gb/s | 98.57 Gb/s | CI dry run of `signoff --only bench`, 61f62ab | met |
| Testbench runs | 10 of 10 pass | 9 of 10 (review_lanes fails on page drops) | bench at 9d1ad21 | open, listed in `signoff/pending` |
| Model checking of merge protocol and header pipeline | every check passes | 8 of 8 as expected | `make model`, 6d3bb05 | met |
| Partition size | about 26,000 planned, synthesized at most 78,000 | 29,460 placed, 28,942 synthesized | `eth_port_place_3` | over plan, within the bar |
| Top size, own logic synthesized | at most 57,000 | 103,443 | `ipoib_bridge_synth_2` | open |
| Partition setup at SS, core and lane clocks, placed | >= 0 | 0 ps | `eth_port_place_3` | met at placement, ideal clocks |
| Top setup at SS, core_clk, placed | >= 0 | -3,035 ps | `ipoib_bridge_place_1` | open, `scan_en` select slew first |
| Transmit data to forwarded clock | within +-50 ps | -123 ps with ideal clocks | `eth_port_place_3` | open until the clock tree |
| Hold at SS and FF, clock insertion and skew, SLVT share, IR drop, DRC, LVS | specification | not measured | | open |

## Building and testing

The tools come with the machine: `signoff` (the project's sign-off command),
OpenROAD and ORFS, Yosys with slang, Verilator, Icarus and rumur.

| Command | What it does |
|---|---|
| `.ci/run` | the CI checks (calls `make ci`); ends with `N passed, N failed`, about 40 minutes, of which the unit benches take 18 |
| `make model` | both Murphi models and their expected counterexamples (about 5 minutes) |
| `make unit` | unit testbenches of the shared modules and units |
| `make bench` | the top-level testbench without `signoff` |
| `make eth_port-report`, `make ipoib_bridge-place` | synthesis to detailed placement of a level |
| `make signoff` | every level from a clean checkout, then `signoff run` (not complete yet) |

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
