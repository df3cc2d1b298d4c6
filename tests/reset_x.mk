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

# Icarus 13 drops a part-select of a packed struct member that is itself a
# struct (s5_flow.state[127:64] reads as state[63:0]), so the merge-state
# write data goes through a plain vector in a copy of header_pipeline.sv.
RESET_X_PIPELINE := $(RESET_X_DIR)/header_pipeline.sv
RESET_X_SOURCES  := $(patsubst rtl/top/header_pipeline.sv,$(RESET_X_PIPELINE),$(RESET_X_RTL))

$(RESET_X_PIPELINE): rtl/top/header_pipeline.sv
	mkdir -p $(RESET_X_DIR)
	sed -e 's/s5_flow\.state\[/s5_state_bits[/' \
	    -e '/^ *flow_t  *s5_flow;/a\  logic [127:0] s5_state_bits;\n  assign s5_state_bits = s5_flow.state;' $< > $@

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
RESET_X_FAULT   := $(RESET_X_DIR)/fault/apb_regs.sv
RESET_X_FAULTED := $(patsubst rtl/top/apb_regs.sv,$(RESET_X_FAULT),$(RESET_X_SOURCES))

$(RESET_X_FAULT): rtl/top/apb_regs.sv
	mkdir -p $(dir $@)
	sed -e "0,/pslverr <= 1'b0;/{/pslverr <= 1'b0;/d}" $< > $@
	! cmp -s $< $@

# ===========================================================================
# Runs
# ===========================================================================

.PHONY: reset-x reset-x-fault

$(RESET_X_DIR)/reset_x.vvp: $(RESET_X_SOURCES) $(RESET_X_MACROS) $(RESET_X_TB) $(RESET_X_DIR)/kit_cells.v $(RESET_X_DIR)/timescale.f
	iverilog -g2012 -c $(RESET_X_DIR)/timescale.f -s reset_x_tb -o $@ \
	  $(RESET_X_SOURCES) $(RESET_X_MACROS) $(RESET_X_DIR)/kit_cells.v $(RESET_X_TB) \
	  > $(RESET_X_DIR)/build.log 2>&1 || (grep -v 'sorry: constant selects' $(RESET_X_DIR)/build.log | tail -20; exit 1)

$(RESET_X_DIR)/fault/reset_x.vvp: $(RESET_X_FAULTED) $(RESET_X_MACROS) $(RESET_X_TB) $(RESET_X_DIR)/kit_cells.v $(RESET_X_DIR)/timescale.f
	iverilog -g2012 -c $(RESET_X_DIR)/timescale.f -s reset_x_tb -o $@ \
	  $(RESET_X_FAULTED) $(RESET_X_MACROS) $(RESET_X_DIR)/kit_cells.v $(RESET_X_TB) \
	  > $(RESET_X_DIR)/fault/build.log 2>&1 || (tail -20 $(RESET_X_DIR)/fault/build.log; exit 1)

reset-x: $(RESET_X_DIR)/reset_x.vvp
	vvp -n $< > $(RESET_X_DIR)/reset_x.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL) |passed, .* failed' $(RESET_X_DIR)/reset_x.log; \
	[ $$code -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$$' $(RESET_X_DIR)/reset_x.log

reset-x-fault: $(RESET_X_DIR)/fault/reset_x.vvp
	vvp -n $< > $(RESET_X_DIR)/fault/reset_x.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL) |passed, .* failed' $(RESET_X_DIR)/fault/reset_x.log; \
	[ $$code -ne 0 ] && grep -q '^FAIL  pready, pslverr' $(RESET_X_DIR)/fault/reset_x.log
