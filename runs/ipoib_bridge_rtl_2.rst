ipoib_bridge RTL checks 2: sign-off's RTL groups on the walker's merged-head register
=====================================================================================

Run on the tree of 1ff80a1 (RTL state ``7c50d7d22494``), four threads::

   signoff run signoff/ipoib_bridge.toml -j 4 --only lock,design,bench,mutants,coverage \
       --out build/so_rtl2

Verdict ``SIGNOFF PARTIAL`` (5 passed; every layout check not run). Excerpt of its output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        36 of 36 items passed, 1915 s
           note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1925 s
   PASS  mutants      2 of 2 items passed, 2844 s
           note: survivor 10 (all): rtl/top/pg_frame_table.sv:70: bit 3 of 'pay_offset | write_pay_offset[7*p +: 7]' stuck at 1
           note: survivor 11 (all): rtl/common/cdc_handshake.sv:52: u_apb_regs.u_link.held_data[41] stuck at 0
           note: survivor 14 (all): rtl/top/hp_flow_table.sv:196: u_header_pipeline.u_flow_table.seen_slot[1] stuck at 1
           note: survivor 95 (control): rtl/eth_port/rx_parser.sv:354: u_port1.u_rx_path.u_parser.f_valid is never reset
           note: survivor 99 (control): rtl/top/pg_bank_arbiter.sv:83: 'head_bank[3*j +: 2] == head_bank[3*i +: 2]' stuck at 1
   figures: bench_port_gbps_min=98.13

The figures of ``build/so_rtl2/report.json`` equal those of ``ipoib_bridge_rtl_1`` on
abb0c08. The following table compares them.

=========================  ===================  ===================
Figure                     rtl 1 (abb0c08)      rtl 2 (1ff80a1)
=========================  ===================  ===================
bench                      36 of 36             36 of 36
``bench_port_gbps_min``    98.13                98.13
lines, branches            99.74%, 99.23%       99.74%, 99.23%
mutants, control mutants   27 of 30, 18 of 20   27 of 30, 18 of 20
``rtl_simulation_s``       85.0                 81.3
=========================  ===================  ===================

The survivors are the same five; ``pg_frame_table.sv`` line 71 is line 70 now, since the
port list of the file lost a line. The twelve runs still take twice the 40 s that sign-off
asks for. ``make bench`` on the same RTL passes 12 of 12 (``lossless`` 51.1 s), and
``make unit-page-store`` 25 of 25 with its listed miss at the same figure.
