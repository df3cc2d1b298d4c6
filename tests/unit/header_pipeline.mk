# ---------------------------------------------------------------------------
# header_pipeline.mk
# Unit testbench of the header pipeline
# ---------------------------------------------------------------------------

HP_BUILD   ?= build/unit/header_pipeline
HP_TESTS   := distance newflows collide allnew gap nonmerge size pressure pressure_clear install timeout backlog random
HP_SOURCES := rtl/top/hp_pkg.sv \
              rtl/top/hp_arbiter.sv \
              rtl/top/hp_hash.sv \
              rtl/top/hp_tag_buffer.sv \
              rtl/top/hp_valid_bits.sv \
              rtl/top/hp_flow_table.sv \
              rtl/top/hp_forward.sv \
              rtl/top/hp_decide.sv \
              rtl/top/header_pipeline.sv \
              rtl/common/sram_256x32.sv \
              rtl/common/regfile_128x64.sv \
              model/macros/fakeram7_256x32.v \
              model/macros/fakeregfile_128x64.v \
              tests/unit/header_pipeline_tb.sv

.PHONY: unit-header-pipeline

$(HP_BUILD)/Vheader_pipeline_tb: $(HP_SOURCES)
	mkdir -p $(HP_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module header_pipeline_tb --Mdir $(HP_BUILD) $(HP_SOURCES) > $(HP_BUILD)/build.log 2>&1 \
	  || (tail -40 $(HP_BUILD)/build.log; false)

# Every test must end with BENCH PASS as its last line, before the simulator's own report
unit-header-pipeline: $(HP_BUILD)/Vheader_pipeline_tb
	@failed=0; \
	for test in $(HP_TESTS); do \
	  $(HP_BUILD)/Vheader_pipeline_tb +test=$$test > $(HP_BUILD)/$$test.log 2>&1; \
	  grep SUMMARY $(HP_BUILD)/$$test.log; \
	  if [ "$$(grep -v '^- ' $(HP_BUILD)/$$test.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR\|%Error\|Assertion failed" $(HP_BUILD)/$$test.log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test"; grep -m 10 "ERROR\|%Error\|Assertion" $(HP_BUILD)/$$test.log; failed=1; \
	  fi; \
	done; \
	exit $$failed
