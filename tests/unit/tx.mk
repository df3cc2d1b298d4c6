# ---------------------------------------------------------------------------
# tx.mk
# Unit test of the transmit path
# ---------------------------------------------------------------------------

TX_UNIT_DIR   := build/unit/tx
# The benches' test tasks compile into one C++ function of several MB,
# which takes about ten minutes at Verilator's default -Os and under a
# minute at -O0. The runs take seconds either way.
TX_UNIT_FLAGS := --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-SPECIFYIGN \
                 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
TX_DEPTHS     := 6 8 12
TX_KIT_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

TX_SOURCES := rtl/common/sync_bit.sv \
              rtl/common/sync_reset.sv \
              rtl/common/fifo_reset.sv \
              rtl/common/gray_fifo.sv \
              rtl/common/sram_256x256.sv \
              rtl/common/clock_inverter.sv \
              rtl/common/output_buffer.sv \
              model/macros/fakeram7_256x256.v \
              rtl/eth_port/tx_lane.sv \
              rtl/eth_port/tx_staging.sv \
              rtl/eth_port/tx_insert.sv \
              rtl/eth_port/tx_path.sv \
              rtl/top/seg_input.sv \
              rtl/top/seg_control.sv \
              rtl/top/seg_rotate.sv \
              rtl/top/seg_sum.sv \
              rtl/top/seg_port_out.sv \
              rtl/top/seg_header.sv \
              rtl/top/seg_path.sv \
              tests/unit/tx_path_tb.sv

.PHONY: unit unit-tx

unit: unit-tx

# Models of the two kit cells of the lane outputs, taken from the installed
# PDK with the cell names of the L flavour
$(TX_UNIT_DIR)/kit_cells_L.v: $(TX_KIT_CELLS)
	mkdir -p $(TX_UNIT_DIR)
	awk '/^module (BUFx4|INVx2)_ASAP7_75t_R /,/endmodule/' $< | sed 's/_ASAP7_75t_R/_ASAP7_75t_L/' > $@
	grep -q "module BUFx4_ASAP7_75t_L" $@
	grep -q "module INVx2_ASAP7_75t_L" $@

$(TX_UNIT_DIR)/depth%/Vtx_path_tb: $(TX_SOURCES) $(TX_UNIT_DIR)/kit_cells_L.v
	mkdir -p $(TX_UNIT_DIR)
	verilator $(TX_UNIT_FLAGS) -GLANE_FIFO_DEPTH=$* --top-module tx_path_tb \
	  --Mdir $(TX_UNIT_DIR)/depth$* $(TX_SOURCES) $(TX_UNIT_DIR)/kit_cells_L.v > $(TX_UNIT_DIR)/build_depth$*.log 2>&1 \
	  || (tail -30 $(TX_UNIT_DIR)/build_depth$*.log; false)

# Each run must end with BENCH PASS. The reset runs pulse tx_rst_n and
# core_rst_n in mid-traffic, and at their minimum lengths of 5.12 ns and
# 40 ns. txedges pulses tx_rst_n at sub-cycle offsets and fails when
# txs_ready or stat_tx_frame changes away from a core_clk edge. headerless
# drives txs directly with runs of payload beats that get no header beat and
# a transmit reset during or after each run, and headerless_axis makes such
# runs from datagrams over the MTU on s_axis. In both, every frame begun
# after the reset must reach the lanes and be counted. rate_mss gives port 3
# an MSS of 536 and reports how far the others follow it. The fault runs
# corrupt the model (a TCP checksum, and the option bytes left out of the
# cut) and must fail.
unit-tx: $(foreach depth,$(TX_DEPTHS),$(TX_UNIT_DIR)/depth$(depth)/Vtx_path_tb)
	set -e; for depth in $(TX_DEPTHS); do \
	  for run in directed:1 directed:2 random:1 random:2 random:3 modulo:1 rate:1 \
	             txreset:1 txreset:2 corereset:1 corereset:2 minreset:1 minreset:2 rate_mss:1 \
	             txedges:1 txedges:2 headerless:1 headerless_axis:1; do \
	    test=$${run%:*}; seed=$${run#*:}; \
	    log=$(TX_UNIT_DIR)/depth$${depth}_$${test}_$${seed}.log; \
	    $(TX_UNIT_DIR)/depth$${depth}/Vtx_path_tb +test=$${test} +seed=$${seed} > $$log 2>&1 || true; \
	    echo "depth $${depth} $${test} seed $${seed}: $$(grep -v '^- ' $$log | tail -n 1)"; \
	    grep -v '^- ' $$log | tail -n 1 | grep -qx "BENCH PASS"; \
	    ! grep -q "ERROR\|%Error\|Assertion failed" $$log; \
	  done; \
	done
	grep "tx rate minimum" $(TX_UNIT_DIR)/depth8_rate_1.log
	grep "Gb/s" $(TX_UNIT_DIR)/depth8_rate_mss_1.log
	$(TX_UNIT_DIR)/depth8/Vtx_path_tb +test=directed +seed=1 +fault=1 > $(TX_UNIT_DIR)/fault1.log 2>&1 || true
	grep -q "BENCH FAIL" $(TX_UNIT_DIR)/fault1.log
	$(TX_UNIT_DIR)/depth8/Vtx_path_tb +test=directed +seed=1 +fault=2 > $(TX_UNIT_DIR)/fault2.log 2>&1 || true
	grep -q "BENCH FAIL" $(TX_UNIT_DIR)/fault2.log
	@echo "unit-tx: all runs passed, fault runs failed as they must"
