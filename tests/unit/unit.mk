# ---------------------------------------------------------------------------
# unit.mk
# Unit tests of shared modules
# ---------------------------------------------------------------------------

UNIT_DIR   := build/unit
UNIT_FLAGS := --binary --timing --assert --timescale 1ps/1ps --no-sched-zero-delay -j 4 -Wno-fatal

GRAY_FIFO_SOURCES := rtl/common/sync_bit.sv \
                     rtl/common/sync_reset.sv \
                     rtl/common/fifo_reset.sv \
                     rtl/common/gray_fifo.sv \
                     tests/unit/gray_fifo_tb.sv

APB_REGS_SOURCES := rtl/common/sync_bit.sv \
                    rtl/common/sync_reset.sv \
                    rtl/common/fifo_reset.sv \
                    rtl/common/cdc_handshake.sv \
                    rtl/top/stat_counter.sv \
                    rtl/top/core_regs.sv \
                    rtl/top/apb_regs.sv \
                    tests/unit/apb_regs_tb.sv

.PHONY: unit

$(UNIT_DIR)/apb_regs/Vapb_regs_tb: $(APB_REGS_SOURCES)
	mkdir -p $(UNIT_DIR)
	verilator $(UNIT_FLAGS) --top-module apb_regs_tb --Mdir $(UNIT_DIR)/apb_regs $(APB_REGS_SOURCES)

$(UNIT_DIR)/gray_fifo/Vgray_fifo_tb: $(GRAY_FIFO_SOURCES)
	mkdir -p $(UNIT_DIR)
	verilator $(UNIT_FLAGS) --top-module gray_fifo_tb --Mdir $(UNIT_DIR)/gray_fifo $(GRAY_FIFO_SOURCES)

# The fault runs must fail, which shows that the data and pointer checks can
unit: $(UNIT_DIR)/gray_fifo/Vgray_fifo_tb $(UNIT_DIR)/apb_regs/Vapb_regs_tb
	$(UNIT_DIR)/gray_fifo/Vgray_fifo_tb +seed=1 | tee $(UNIT_DIR)/gray_fifo_seed1.log
	grep -qx "BENCH PASS" $(UNIT_DIR)/gray_fifo_seed1.log
	! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(UNIT_DIR)/gray_fifo_seed1.log
	$(UNIT_DIR)/gray_fifo/Vgray_fifo_tb +seed=2 | tee $(UNIT_DIR)/gray_fifo_seed2.log
	grep -qx "BENCH PASS" $(UNIT_DIR)/gray_fifo_seed2.log
	! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(UNIT_DIR)/gray_fifo_seed2.log
	$(UNIT_DIR)/gray_fifo/Vgray_fifo_tb +seed=1 +fault=1 > $(UNIT_DIR)/gray_fifo_fault1.log
	grep -q "BENCH FAIL" $(UNIT_DIR)/gray_fifo_fault1.log
	$(UNIT_DIR)/gray_fifo/Vgray_fifo_tb +seed=1 +fault=2 > $(UNIT_DIR)/gray_fifo_fault2.log
	grep -q "BENCH FAIL" $(UNIT_DIR)/gray_fifo_fault2.log
	$(UNIT_DIR)/apb_regs/Vapb_regs_tb | tee $(UNIT_DIR)/apb_regs.log
	grep -qx "BENCH PASS" $(UNIT_DIR)/apb_regs.log
	! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(UNIT_DIR)/apb_regs.log
	$(UNIT_DIR)/apb_regs/Vapb_regs_tb +fault=1 > $(UNIT_DIR)/apb_regs_fault1.log
	grep -q "BENCH FAIL" $(UNIT_DIR)/apb_regs_fault1.log
