ipoib_bridge RTL checks 1: sign-off's RTL groups on the mended allocator
=========================================================================

Run on the tree of d8ae13f (RTL of abb0c08, RTL state ``53087e70625f``; bench of bb974f5
with ``held_crossing`` after ``min_frames``)::

   signoff run signoff/ipoib_bridge.toml -j 3 --only lock,design,bench,mutants,coverage \
       -D partition_views=build/eth_port/views --out build/so_rtl

Verdict ``SIGNOFF PARTIAL`` (5 passed; every layout check not run). Excerpt of its output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        36 of 36 items passed, 1963 s
           note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1974 s
   PASS  mutants      2 of 2 items passed, 3273 s
           note: survivor 10 (all): rtl/top/pg_frame_table.sv:71: bit 3 of 'pay_offset | write_pay_offset[7*p +: 7]' stuck at 1
           note: survivor 11 (all): rtl/common/cdc_handshake.sv:52: u_apb_regs.u_link.held_data[41] stuck at 0
           note: survivor 14 (all): rtl/top/hp_flow_table.sv:196: u_header_pipeline.u_flow_table.seen_slot[1] stuck at 1
           note: survivor 95 (control): rtl/eth_port/rx_parser.sv:354: u_port1.u_rx_path.u_parser.f_valid is never reset
           note: survivor 99 (control): rtl/top/pg_bank_arbiter.sv:83: 'head_bank[3*j +: 2] == head_bank[3*i +: 2]' stuck at 1
   figures: bench_port_gbps_min=98.13

Figures of ``build/so_rtl/report.json``: ``bench_port_gbps_min`` 98.13, lines 99.74%,
branches 99.23%, mutants 90.0% (27 of 30) and control mutants 90.0% (18 of 20),
``rtl_simulation_s`` 85.0. The five survivors are those of the run at 15840f9; the first and
third still have no better test. ``pg_write_unit.sv`` line 224 (``if (lost_crossing)``) is
among the uncovered points, since no run loses a crossing on this RTL.

The twelve runs took 85 s together against the 40 s that sign-off asks for: ``lossless``
58 s and ``min_frames`` with ``held_crossing`` 24 s in ``make bench`` on the same tree.
