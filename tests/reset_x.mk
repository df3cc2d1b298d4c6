# ---------------------------------------------------------------------------
# reset_x.mk
# Four-state reset simulation with Icarus
# ---------------------------------------------------------------------------

RESET_X_DIR    ?= build/reset_x
RESET_X_DESIGN ?= designs/ipoib_bridge.json
RESET_X_TB     := tests/reset_x/reset_x_tb.sv
RESET_X_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESET_X_DESIGN)"))["files"]))')
RESET_X_MACROS := $(wildcard model/macros/*.v)

# ===========================================================================
# Sources as Icarus reads them
# ===========================================================================

# Icarus 13 mishandles three constructs of the RTL, so icarus_copy.py writes
# rewritten copies of the files that hold them and lists the sources to
# compile: named assignment patterns (hp_flush_queue.sv), a struct member
# indexed by a loop variable on the left (egress_checksum.sv) and a
# part-select of a struct member that is a struct (header_pipeline.sv).
RESET_X_COPY := $(RESET_X_DIR)/icarus_rtl
RESET_X_LIST := $(RESET_X_DIR)/sources.txt

# A rewrite that picked a wrong bit range would show as a width warning, so
# the rewritten set must lint as cleanly as the RTL.
$(RESET_X_LIST): $(RESET_X_RTL) tests/reset_x/icarus_copy.py $(RESET_X_DIR)/kit_cells.v
	mkdir -p $(RESET_X_DIR)
	python3 tests/reset_x/icarus_copy.py $(RESET_X_COPY) $(RESET_X_RTL) > $@.new
	verilator --lint-only -Wno-fatal --top-module ipoib_bridge $$(cat $@.new) $(RESET_X_MACROS) \
	  $(RESET_X_DIR)/kit_cells.v > $(RESET_X_DIR)/lint.log 2>&1
	! grep -E '%(Error|Warning-WIDTH)' $(RESET_X_DIR)/lint.log
	mv $@.new $@

# The RTL wrappers instantiate kit cells; plain models stand in for them here
$(RESET_X_DIR)/kit_cells.v:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' \
	  'module BUFx4_ASAP7_75t_L (input A, output Y); assign Y = A; endmodule' \
	  'module INVx2_ASAP7_75t_L (input A, output Y); assign Y = ~A; endmodule' \
	  'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg latched; always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE; assign GCLK = CLK & latched;' \
	  'endmodule' > $@

$(RESET_X_DIR)/timescale.f:
	mkdir -p $(RESET_X_DIR)
	echo '+timescale+1ns/1ps' > $@

# ===========================================================================
# Fault copy
# ===========================================================================

# pslverr loses its reset value in a copy of apb_regs.sv. The run on this
# copy must report the APB group unknown, which shows that the check can fail.
RESET_X_FAULT      := $(RESET_X_DIR)/fault/apb_regs.sv
RESET_X_FAULT_LIST := $(RESET_X_DIR)/fault/sources.txt

$(RESET_X_FAULT): rtl/top/apb_regs.sv
	mkdir -p $(dir $@)
	sed -e "0,/pslverr <= 1'b0;/{/pslverr <= 1'b0;/d}" $< > $@
	! cmp -s $< $@

$(RESET_X_FAULT_LIST): $(RESET_X_LIST) $(RESET_X_FAULT)
	sed -e 's|rtl/top/apb_regs.sv|$(RESET_X_FAULT)|' $< > $@

# ===========================================================================
# Runs
# ===========================================================================

.PHONY: reset-x reset-x-fault

$(RESET_X_DIR)/reset_x.vvp: $(RESET_X_LIST) $(RESET_X_MACROS) $(RESET_X_TB) $(RESET_X_DIR)/kit_cells.v $(RESET_X_DIR)/timescale.f
	iverilog -g2012 -c $(RESET_X_DIR)/timescale.f -s reset_x_tb -o $@ \
	  $$(cat $(RESET_X_LIST)) $(RESET_X_MACROS) $(RESET_X_DIR)/kit_cells.v $(RESET_X_TB) \
	  > $(RESET_X_DIR)/build.log 2>&1 || (grep -v 'sorry: constant selects' $(RESET_X_DIR)/build.log | tail -20; exit 1)

$(RESET_X_DIR)/fault/reset_x.vvp: $(RESET_X_FAULT_LIST) $(RESET_X_MACROS) $(RESET_X_TB) $(RESET_X_DIR)/kit_cells.v $(RESET_X_DIR)/timescale.f
	iverilog -g2012 -c $(RESET_X_DIR)/timescale.f -s reset_x_tb -o $@ \
	  $$(cat $(RESET_X_FAULT_LIST)) $(RESET_X_MACROS) $(RESET_X_DIR)/kit_cells.v $(RESET_X_TB) \
	  > $(RESET_X_DIR)/fault/build.log 2>&1 || (tail -20 $(RESET_X_DIR)/fault/build.log; exit 1)

reset-x: $(RESET_X_DIR)/reset_x.vvp
	vvp -n $< > $(RESET_X_DIR)/reset_x.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL) |passed, .* failed' $(RESET_X_DIR)/reset_x.log; \
	[ $$code -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$$' $(RESET_X_DIR)/reset_x.log

reset-x-fault: $(RESET_X_DIR)/fault/reset_x.vvp
	vvp -n $< > $(RESET_X_DIR)/fault/reset_x.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL) |passed, .* failed' $(RESET_X_DIR)/fault/reset_x.log; \
	[ $$code -ne 0 ] && grep -q '^FAIL  pready, pslverr' $(RESET_X_DIR)/fault/reset_x.log
