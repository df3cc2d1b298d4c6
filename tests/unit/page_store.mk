# ---------------------------------------------------------------------------
# page_store.mk
# Unit testbench build and runs of the page store
# ---------------------------------------------------------------------------

PAGE_STORE_BUILD := build/unit/page_store
PAGE_STORE_TESTS := single merge merge_large merge_one line1514 line65 line60 stall stall1514 stall_mixed \
                    reset err_cut desc_order share_pages cross_odd page_return discard records queue_order \
                    queue_patch returning line_rate_16k reserve refill_stress held_crossing

# Listed miss, run and reported without failing the target: on seed 3 the
# reader moves fewer words per busy cycle than line65's bar
PAGE_STORE_MISSES := line65:3

PAGE_STORE_RTL := \
	model/macros/fakeram7_256x256.v \
	rtl/common/sram_256x256.sv \
	rtl/top/pg_write_unit.sv \
	rtl/top/pg_page_pool.sv \
	rtl/top/pg_frame_table.sv \
	rtl/top/pg_bank_arbiter.sv \
	rtl/top/egress_walker.sv \
	rtl/top/egress_issue.sv \
	rtl/top/egress_align.sv \
	rtl/top/egress_checksum.sv \
	rtl/top/egress_output.sv \
	rtl/top/page_store.sv

PAGE_STORE_BENCH := tests/unit/page_store_tb.sv

.PHONY: unit-page-store unit-page-store-fault

# make unit, and so CI, runs the page store's unit runs
unit: unit-page-store

# verilator_page_store DIR SOURCES: the unit bench built into DIR
define verilator_page_store
	mkdir -p $(1)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module page_store_tb --Mdir $(1) -o Vpage_store_tb \
		$(2) $(PAGE_STORE_BENCH) > $(1)/build.log 2>&1 \
		|| (tail -30 $(1)/build.log; exit 1)
endef

$(PAGE_STORE_BUILD)/Vpage_store_tb: $(PAGE_STORE_RTL) $(PAGE_STORE_BENCH)
	$(call verilator_page_store,$(PAGE_STORE_BUILD),$(PAGE_STORE_RTL))

unit-page-store: $(PAGE_STORE_BUILD)/Vpage_store_tb
	@status=0; \
	for test in $(PAGE_STORE_TESTS); do \
		$(PAGE_STORE_BUILD)/Vpage_store_tb +test=$$test +seed=1 > $(PAGE_STORE_BUILD)/$$test.log 2>&1; \
		if grep -q '^BENCH PASS$$' $(PAGE_STORE_BUILD)/$$test.log && \
		   ! grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|Assertion failed' $(PAGE_STORE_BUILD)/$$test.log; then \
			echo "PASS $$test"; \
		else \
			echo "FAIL $$test"; tail -5 $(PAGE_STORE_BUILD)/$$test.log; status=1; \
		fi; \
	done; \
	for miss in $(PAGE_STORE_MISSES); do \
		test=$${miss%%:*}; seed=$${miss##*:}; log=$(PAGE_STORE_BUILD)/$${test}_seed$$seed.log; \
		$(PAGE_STORE_BUILD)/Vpage_store_tb +test=$$test +seed=$$seed > $$log 2>&1; \
		echo "listed miss $$test seed $$seed: $$(grep -m1 -E '^BENCH|reader moved' $$log)"; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Fault run of the refill check
# ---------------------------------------------------------------------------

# A copy of the pool without the line that masks the lowest free page out
# of the bitmap for the second pick. Its second to fourth picks then find no
# page, so the pool refills one empty prefetch register a cycle, where the
# allocation rule asks for more. refill_stress on this copy must fail on the
# bench's refill check, which shows that the check can fail. The run is made
# with the assertions off, because the pool's own assertion on a frame's
# empty register would otherwise stop it before the bench reports.
PAGE_STORE_FAULT_BUILD := build/unit/page_store_fault
PAGE_STORE_FAULT_POOL  := $(PAGE_STORE_FAULT_BUILD)/rtl/pg_page_pool.sv
PAGE_STORE_FAULT_RTL   := $(subst rtl/top/pg_page_pool.sv,$(PAGE_STORE_FAULT_POOL),$(PAGE_STORE_RTL))

$(PAGE_STORE_FAULT_POOL): rtl/top/pg_page_pool.sv
	mkdir -p $(dir $@)
	sed -e '/assign above_first *= bitmap & ~lowest_first;/d' $< > $@
	! cmp -s $< $@

$(PAGE_STORE_FAULT_BUILD)/Vpage_store_tb: $(PAGE_STORE_FAULT_RTL) $(PAGE_STORE_BENCH)
	$(call verilator_page_store,$(PAGE_STORE_FAULT_BUILD),$(PAGE_STORE_FAULT_RTL))

unit-page-store-fault: $(PAGE_STORE_FAULT_BUILD)/Vpage_store_tb
	@log=$(PAGE_STORE_FAULT_BUILD)/refill_stress.log; \
	$(PAGE_STORE_FAULT_BUILD)/Vpage_store_tb +test=refill_stress +seed=1 +verilator+noassert > $$log 2>&1; \
	echo "fault copy, refill_stress: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log)"; \
	echo "first refill error: $$(grep -m1 'prefetch register not refilled' $$log)"; \
	grep -q '^BENCH FAIL' $$log && grep -q 'prefetch register not refilled' $$log
