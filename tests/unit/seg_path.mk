# ---------------------------------------------------------------------------
# seg_path.mk
# Unit testbench of transmit segmentation
# ---------------------------------------------------------------------------

SEG_BUILD   ?= build/unit/seg_path
SEG_SEEDS   := 1 2 3
SEG_SOURCES := rtl/top/seg_input.sv \
               rtl/top/seg_control.sv \
               rtl/top/seg_rotate.sv \
               rtl/top/seg_sum.sv \
               rtl/top/seg_port_out.sv \
               rtl/top/seg_header.sv \
               rtl/top/seg_path.sv \
               tb/ref_model_pkg.sv \
               tests/unit/seg_path_tb.sv

.PHONY: unit unit-seg-path

unit: unit-seg-path

$(SEG_BUILD)/Vseg_path_tb: $(SEG_SOURCES)
	mkdir -p $(SEG_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module seg_path_tb --Mdir $(SEG_BUILD) $(SEG_SOURCES) > $(SEG_BUILD)/build.log 2>&1 \
	  || (tail -40 $(SEG_BUILD)/build.log; false)

# The random test runs with several seeds. The fault run corrupts one
# expected byte and must fail, which shows that the frame check can.
unit-seg-path: $(SEG_BUILD)/Vseg_path_tb
	@failed=0; \
	for run in $(foreach s,$(SEG_SEEDS),random:$(s) long:$(s)) lengths:1 rate:1 rate536:1 line:1 line536:1; do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SEG_BUILD)/$$test-$$seed.log; \
	  $(SEG_BUILD)/Vseg_path_tb +test=$$test +seed=$$seed > $$log 2>&1; \
	  grep "SUMMARY\|FIGURE" $$log; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR\|%Error\|Assertion failed" $$log; then \
	    echo "PASS $$test seed $$seed"; \
	  else \
	    echo "FAIL $$test seed $$seed"; grep -m 10 "ERROR\|%Error\|Assertion" $$log; failed=1; \
	  fi; \
	done; \
	$(SEG_BUILD)/Vseg_path_tb +test=lengths +fault=1 > $(SEG_BUILD)/fault.log 2>&1; \
	if grep -q "BENCH FAIL" $(SEG_BUILD)/fault.log; then \
	  echo "PASS fault run fails as it must"; \
	else \
	  echo "FAIL fault run passed"; failed=1; \
	fi; \
	exit $$failed
