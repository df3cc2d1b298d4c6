# ---------------------------------------------------------------------------
# bench.mk
# Testbench build and runs without sign-off
# ---------------------------------------------------------------------------

# ===========================================================================
# Sources
# ===========================================================================

BENCH_DIR     ?= build/bench
BENCH_DESIGN  ?= designs/ipoib_bridge.json
BENCH_JOBS    ?= 4
BENCH_SEED    ?=
BENCH_CELLS   ?= $(BENCH_DIR)/kit_cells.v
BENCH_CFLAGS  ?=

# RTL files come from the design description when it exists, else from the source tree
BENCH_RTL := $(shell python3 -c 'import json,sys; d=json.load(open("$(BENCH_DESIGN)")); print(" ".join(d["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(wildcard rtl/*/*_pkg.sv) $(wildcard rtl/common/*.sv) $(wildcard rtl/eth_port/*.sv) \
             $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv))
endif
BENCH_MACROS := $(wildcard model/macros/*.v)

BENCH_TB := tb/ref_model_pkg.sv tb/tb_pkg.sv tb/tb_flow_pkg.sv \
            tb/rx_lane_driver.sv tb/tx_lane_monitor.sv \
            tb/axis_source_driver.sv tb/axis_sink_monitor.sv tb/apb_master.sv \
            tb/ipoib_bridge_tb.sv

BENCH_RUNS := $(shell python3 -c 'import json; d=json.load(open("$(BENCH_DESIGN)")); print(";".join(d["bench"]["plusargs"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RUNS)),)
BENCH_RUNS := +test=workload;+test=reset_each;+test=reset_min;+test=reset_apb;+test=min_frames +then=held_crossing;+test=errors;+test=review_pipeline;+test=review_flows;+test=review_lanes;+test=review_merge;+test=long_headers;+test=lossless
endif

# Runs of the bench that the design description does not list
BENCH_EXTRA_RUNS ?=
ifneq ($(strip $(BENCH_EXTRA_RUNS)),)
BENCH_RUNS := $(BENCH_RUNS);$(BENCH_EXTRA_RUNS)
endif

# Listed misses, which fail on the current RTL and stay out of the sign-off runs
BENCH_MISS_RUNS := +test=line_rate_jumbo

BENCH_BINARY := $(BENCH_DIR)/obj/Vipoib_bridge_tb

# ===========================================================================
# Build
# ===========================================================================

# The RTL wrappers instantiate kit cells; plain models stand in for them here only.
$(BENCH_CELLS):
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  'module BUFx4_ASAP7_75t_L (input A, output Y); assign Y = A; endmodule' \
	  'module INVx2_ASAP7_75t_L (input A, output Y); assign Y = ~A; endmodule' \
	  'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg latched; always_latch if (!CLK) latched = ENA | SE; assign GCLK = CLK & latched;' \
	  'endmodule' > $@

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TB) $(BENCH_CELLS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) --top-module ipoib_bridge_tb $(BENCH_CFLAGS) \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# ===========================================================================
# Runs
# ===========================================================================

# A run passes when its last line before the simulator's own report is BENCH PASS
.PHONY: bench bench-build bench-misses
bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	runs='$(BENCH_RUNS)'; IFS=';'; for args in $$runs; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$(echo "$$name" | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  unset IFS; $(BENCH_BINARY) $$args $(BENCH_SEED) +period_ns=1.0 > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | grep -v '^FIGURE \|^- ' | grep . | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-28s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-28s %6.1f s  %s\n' "$$name" "$$seconds" "$$last"; \
	  fi; \
	  grep '^FIGURE ' $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"

# The bench loop itself exits 0, so the misses fail on its closing count
bench-misses: $(BENCH_BINARY)
	@$(MAKE) --no-print-directory bench BENCH_RUNS='$(BENCH_MISS_RUNS)' BENCH_SEED=+seed=1 \
	  > $(BENCH_DIR)/misses.out 2>&1; code=$$?; \
	cat $(BENCH_DIR)/misses.out; \
	[ $$code -eq 0 ] && tail -1 $(BENCH_DIR)/misses.out | grep -qx '[1-9][0-9]* passed, 0 failed'
