# ---------------------------------------------------------------------------
# rx.mk
# Unit test of the receive path
# ---------------------------------------------------------------------------

RX_UNIT_DIR   ?= build/unit
# The benches' test tasks compile into one C++ function of several MB,
# which takes about ten minutes at Verilator's default -Os and under a
# minute at -O0. The runs take seconds either way.
RX_UNIT_FLAGS := --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal \
                 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
RX_DEPTHS     := 6 8 10 12
RX_GATED      := 6 8 10 12
RX_RESET_RUNS := reset_error realign_error reset_edges
RX_ERROR_RUNS := error_end

RX_SOURCES := rtl/common/sync_bit.sv \
              rtl/common/sync_reset.sv \
              rtl/common/fifo_reset.sv \
              rtl/common/gray_fifo.sv \
              rtl/eth_port/rx_lane_capture.sv \
              rtl/eth_port/rx_deskew.sv \
              rtl/eth_port/rx_framer.sv \
              rtl/eth_port/rx_checksum.sv \
              rtl/eth_port/rx_parser.sv \
              rtl/eth_port/rx_path.sv \
              tests/unit/rx_path_tb.sv

.PHONY: unit unit-rx

unit: unit-rx

$(RX_UNIT_DIR)/rx_path_depth%/Vrx_path_tb: $(RX_SOURCES)
	mkdir -p $(RX_UNIT_DIR)
	verilator $(RX_UNIT_FLAGS) -GLANE_FIFO_DEPTH=$* --top-module rx_path_tb \
	  --Mdir $(RX_UNIT_DIR)/rx_path_depth$* $(RX_SOURCES)

# Every depth runs two seeds and must pass, and so do three reset runs and
# one lane-error run. reset_error sends a lane error in the first frame
# after each of 300 receive resets, and realign_error after each of 300
# realignments. reset_edges pulses rx_rst_n at sub-cycle offsets in live
# traffic and fails when a deskew column output changes away from a
# core_clk edge. error_end ends 640 frames with FE in place of FD, every
# other one in the last byte of lane 1, and each must leave with rxs_err while
# the good frame after it arrives whole. The fault run corrupts one byte on
# the lanes and must fail, which shows that the frame comparison can. One
# run is a listed miss, run and reported without stopping the target: lanes
# three words apart released into back-to-back minimum frames, which repeat
# every five columns, so a lane paired one frame off cannot be told apart
# and the frames are delivered mixed until a frame of another length ends
# the lock.
unit-rx: $(foreach depth,$(RX_DEPTHS),$(RX_UNIT_DIR)/rx_path_depth$(depth)/Vrx_path_tb)
	set -e; for depth in $(RX_GATED); do for seed in 1 2; do \
	  log=$(RX_UNIT_DIR)/rx_path_depth$${depth}_seed$${seed}.log; \
	  $(RX_UNIT_DIR)/rx_path_depth$${depth}/Vrx_path_tb +seed=$${seed} > $$log || true; \
	  echo "depth $$depth seed $$seed: $$(grep -m1 "^BENCH" $$log)"; \
	  grep -qx "BENCH PASS" $$log; \
	  ! grep -q "BENCH FAIL\|MISMATCH\|%Error\|Assertion failed" $$log; \
	done; done
	set -e; for depth in $(RX_GATED); do for run in $(RX_RESET_RUNS) $(RX_ERROR_RUNS); do \
	  log=$(RX_UNIT_DIR)/rx_path_depth$${depth}_$${run}.log; \
	  $(RX_UNIT_DIR)/rx_path_depth$${depth}/Vrx_path_tb +seed=1 +test=$${run} > $$log || true; \
	  echo "depth $$depth $$run: $$(grep -m1 "^BENCH" $$log)"; \
	  grep -qx "BENCH PASS" $$log; \
	  ! grep -q "BENCH FAIL\|MISMATCH\|%Error\|Assertion failed" $$log; \
	done; done
	$(RX_UNIT_DIR)/rx_path_depth8/Vrx_path_tb +seed=1 +fault > $(RX_UNIT_DIR)/rx_path_fault.log || true
	grep -q "BENCH FAIL" $(RX_UNIT_DIR)/rx_path_fault.log
	@echo "fault run: $$(grep -m1 MISMATCH $(RX_UNIT_DIR)/rx_path_fault.log)"
	-$(RX_UNIT_DIR)/rx_path_depth8/Vrx_path_tb +seed=1 +ambiguous > $(RX_UNIT_DIR)/rx_path_ambiguous.log
	@echo "listed miss, lanes three apart: $$(grep -m1 "^BENCH\|Assertion failed" $(RX_UNIT_DIR)/rx_path_ambiguous.log)"
