# Test cases

This folder holds test inputs written for this project. The files are listed below.

| file | read by | content |
|---|---|---|
| `rx_frame_cases.txt` | `receive_cases` in `tb/ipoib_bridge_tb.sv`, run `errors` | one received frame per line: port, kind, TCP payload bytes, detail |
| `tx_segment_cases.txt` | `transmit_cases` in `tb/ipoib_bridge_tb.sv`, run `errors` | one s_axis datagram or register setting per line |
| `tx_long_header_cases.txt` | `transmit_cases` in `tb/ipoib_bridge_tb.sv`, run `long_headers` | TCP datagrams with over 24 bytes of IP options, in the transmit format |
| `floorplan_fault.tcl` | the floorplan check | a partition copy with a lane clock pin moved south and the bank mirrored |
| `scan_chain_fault.tcl` | the floorplan check, `make check-scan-fault` | a stitched partition copy with chain 1 cut, one flop traded between chains 0 and 5, and chain 2 ending on a first synchronizer stage |
| `scan_shift_fault.tcl` | `scripts/scan_shift.sh`, `make scan-shift-fault` | a partition copy with the link into the 100th flop of chain 3 opened |
| `measure_spef_fault.tcl` | `make measure-fault` | partition SPEF copy with one lane-2 capture clock pin and one core_clk data pin slowed |
| `measure_slvt_fault.tcl` | `make measure-fault` | partition database copy with half the LVT and RVT cells swapped to SLVT |
| `measure_lanes_slow.txt`, `measure_lanes_fast.txt` | `make measure-fault` | lane figures at SS and FF, lane 2 out of limit at SS |
| `measure_lanes_fast_short.txt` | `make measure-fault` | FF lane figures with the transmit entry of lane 3 missing |

In both case tables, lines starting with `#` are comments and fields are separated by spaces.

The receive kinds are listed below. Frames of one port are sent in file order on that port's lanes,
and every TCP kind continues the port's own flow, so sequence gaps and flushes follow from the order.

| kind | detail | frame |
|---|---|---|
| `flow` | unused | next in-order TCP frame with ACK |
| `flags` | TCP flags byte (decimal) | next TCP frame with these flags |
| `gap` | bytes skipped | TCP frame after a sequence gap |
| `bad_ip_csum`, `bad_tcp_csum` | unused | TCP frame with one checksum corrupted |
| `lane_error` | frame byte | TCP frame with an error code (FE) in place of that byte; bytes 0 to 7 lie in the start column |
| `length` | frame bytes | TCP frame of this length, up to 4,100 (over 4,096 is oversize) |
| `ecn` | TOS byte | TCP frame with this ECN field (3 is CE) |
| `ip_options` | option words | TCP frame with IP options |
| `tcp_options` | 0 none, 1 timestamps, 2 MSS, 3 timestamps before the NOPs | TCP frame with these options |
| `udp` | 1 corrupts the IP checksum | UDP datagram |
| `fragment` | fragment offset, 0 sets MF instead | TCP packet that is an IPv4 fragment |
| `ethertype` | EtherType (decimal) | raw payload under another EtherType |
| `vlan` | unused | IPv4 TCP packet behind an 802.1Q tag |
| `total_length` | bytes added | IPv4 total length beyond the frame |
| `version` | IP version | IPv4 EtherType with another version |

The transmit commands are listed below. A `config` line waits until the port's earlier datagrams
have left, then writes MTU and MSS.

| command | fields | datagram |
|---|---|---|
| `config` | port, MTU, MSS | register writes |
| `tcp` | port, payload, IP option words, TCP options (as above), flags | TCP datagram |
| `udp` | port, IP total length | UDP datagram |
| `fragment` | port, IP total length, MF, offset | TCP fragment, sent unchanged or dropped |
| `raw` | port, EtherType (decimal), bytes | non-IPv4 packet |
