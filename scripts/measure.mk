# ---------------------------------------------------------------------------
# measure.mk
# Flat timing, clock targets, lane table and cell share
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================

MEASURE_BUILD   := $(FLOW_BUILD)/measure
MEASURE_CORNERS := slow fast
STA_RUN         := sta -threads $(FLOW_THREADS) -no_splash -exit

# Both levels flat by default. MEASURE_LEVEL=eth_port measures the partition
# alone, for a partition that is ahead of the top.
MEASURE_LEVEL ?= ipoib_bridge

# The final views of each level. Any of them can be named on the command
# line, for example the estimated views of an earlier stage.
MEASURE_TOP_NETLIST        ?= $(FLOW_BUILD)/ipoib_bridge/final.v
MEASURE_TOP_SPEF           ?= $(FLOW_BUILD)/ipoib_bridge/final.spef
MEASURE_TOP_DATABASE       ?= $(FLOW_BUILD)/ipoib_bridge/final.odb
MEASURE_PARTITION_NETLIST  ?= $(FLOW_BUILD)/eth_port/final.v
MEASURE_PARTITION_SPEF     ?= $(FLOW_BUILD)/eth_port/final.spef
MEASURE_PARTITION_DATABASE ?= $(FLOW_BUILD)/eth_port/final.odb

# Each level's own corner report, which flat timing compares with
measure_report = $(FLOW_BUILD)/$(1)/final_$(2).rpt

MEASURE_SESSION_ipoib_bridge = LEVEL=ipoib_bridge FLOW_HOME=$(FLOW_HOME) \
  NETLIST=$(MEASURE_TOP_NETLIST) SPEF=$(MEASURE_TOP_SPEF) \
  PARTITION_NETLIST=$(MEASURE_PARTITION_NETLIST) PARTITION_SPEF=$(MEASURE_PARTITION_SPEF) \
  SDC=constraints/ipoib_bridge.func.sdc
MEASURE_SESSION_eth_port = LEVEL=eth_port FLOW_HOME=$(FLOW_HOME) \
  NETLIST=$(MEASURE_PARTITION_NETLIST) SPEF=$(MEASURE_PARTITION_SPEF) \
  SDC=constraints/eth_port.func.sdc

measure_lanes = $(MEASURE_BUILD)/lanes_$(MEASURE_LEVEL)_$(1).txt

MEASURE_CELL_LEVELS_ipoib_bridge := eth_port ipoib_bridge
MEASURE_CELL_LEVELS_eth_port     := eth_port
MEASURE_DATABASE_ipoib_bridge     = $(MEASURE_TOP_DATABASE)
MEASURE_DATABASE_eth_port         = $(MEASURE_PARTITION_DATABASE)

# ===========================================================================
# Sessions
# ===========================================================================

.PHONY: measure measure-flat measure-clocks measure-lanes measure-cells measure-estimate

# One sta session a corner for each set of checks. The verdicts are shown,
# the whole session stays in its log.
define measure_session
.PHONY: measure-$(1)-$(2)
measure-$(1)-$(2):
	@mkdir -p $(MEASURE_BUILD)
	@rm -f $(MEASURE_BUILD)/$(1)_$$(MEASURE_LEVEL)_$(2).log $(if $(findstring clock_targets,$(3)),$$(call measure_lanes,$(2)))
	@echo "measure: $(3) of $$(MEASURE_LEVEL) at $(2)"
	@$$(MEASURE_SESSION_$$(MEASURE_LEVEL)) CORNER=$(2) CHECKS="$(3)" \
	  TOP_REPORT=$$(call measure_report,ipoib_bridge,$(2)) \
	  PARTITION_REPORT=$$(call measure_report,eth_port,$(2)) \
	  LANE_FIGURES=$$(call measure_lanes,$(2)) \
	  $(STA_RUN) scripts/sta_session.tcl > $(MEASURE_BUILD)/$(1)_$$(MEASURE_LEVEL)_$(2).log 2>&1; \
	status=$$$$?; \
	grep -E "^(PASS|FAIL|info|Error|[0-9]+ passed)" $(MEASURE_BUILD)/$(1)_$$(MEASURE_LEVEL)_$(2).log; \
	exit $$$$status
endef

$(foreach corner,$(MEASURE_CORNERS),$(eval $(call measure_session,flat,$(corner),flat_timing)))
$(foreach corner,$(MEASURE_CORNERS),$(eval $(call measure_session,clocks,$(corner),clock_targets)))
$(foreach corner,$(MEASURE_CORNERS),$(eval $(call measure_session,both,$(corner),flat_timing clock_targets)))

measure-flat:   $(addprefix measure-flat-,$(MEASURE_CORNERS))
measure-clocks: $(addprefix measure-clocks-,$(MEASURE_CORNERS))

# ===========================================================================
# Lane table
# ===========================================================================

# The table is built from the figures that the clock sessions wrote, which
# must be newer than every view they were taken from
MEASURE_VIEWS_ipoib_bridge = $(MEASURE_TOP_NETLIST) $(MEASURE_TOP_SPEF) $(MEASURE_PARTITION_NETLIST) $(MEASURE_PARTITION_SPEF)
MEASURE_VIEWS_eth_port     = $(MEASURE_PARTITION_NETLIST) $(MEASURE_PARTITION_SPEF)

measure-lanes:
	@for figures in $(foreach corner,$(MEASURE_CORNERS),$(call measure_lanes,$(corner))); do \
	  for view in $(MEASURE_VIEWS_$(MEASURE_LEVEL)); do \
	    if [ -e "$$figures" ] && [ ! "$$figures" -nt "$$view" ]; then \
	      echo "measure-lanes: $$figures is older than $$view, run make measure-clocks"; exit 1; \
	    fi; \
	  done; \
	done
	LANES_SLOW=$(call measure_lanes,slow) LANES_FAST=$(call measure_lanes,fast) \
	  TABLE=$(MEASURE_BUILD)/lane_table_$(MEASURE_LEVEL).rst tclsh scripts/lane_table.tcl

# ===========================================================================
# Threshold flavours and utilization
# ===========================================================================

define measure_cells
.PHONY: measure-cells-$(1)
measure-cells-$(1):
	@mkdir -p $(MEASURE_BUILD)
	@echo "measure: cell share of $(1)"
	@DATABASE=$$(MEASURE_DATABASE_$(1)) $(OPENROAD_RUN) scripts/cell_share.tcl > $(MEASURE_BUILD)/cells_$(1).log 2>&1; \
	status=$$$$?; \
	grep -E "^(PASS|FAIL|info|Error|[0-9]+ passed)" $(MEASURE_BUILD)/cells_$(1).log; \
	exit $$$$status
endef

$(foreach level,eth_port ipoib_bridge,$(eval $(call measure_cells,$(level))))

measure-cells: $(addprefix measure-cells-,$(MEASURE_CELL_LEVELS_$(MEASURE_LEVEL)))

# ===========================================================================
# All targets
# ===========================================================================

# Flat timing and the clock targets share one session a corner, and the
# table follows once both corners are done. Every part runs, and the target
# fails if any part did.
measure:
	@status=0; \
	$(MAKE) --no-print-directory -k $(addprefix measure-both-,$(MEASURE_CORNERS)) measure-cells || status=1; \
	$(MAKE) --no-print-directory measure-lanes || status=1; \
	exit $$status

# ===========================================================================
# Estimated views of an unrouted stage
# ===========================================================================

# For example MEASURE_STAGE=build/eth_port/7_cts.odb MEASURE_STAGE_LEVEL=eth_port
# writes build/measure/eth_port_7_cts.v and .spef, which MEASURE_PARTITION_NETLIST
# and MEASURE_PARTITION_SPEF can then name. Figures from them are estimates.
MEASURE_STAGE_LEVEL     ?= eth_port
MEASURE_PARTITION_VIEWS ?= $(FLOW_BUILD)/eth_port/views

measure-estimate:
	@test -n "$(MEASURE_STAGE)" || { echo "measure-estimate: name the database as MEASURE_STAGE"; exit 1; }
	@test -r "$(MEASURE_STAGE)" || { echo "measure-estimate: $(MEASURE_STAGE) is missing"; exit 1; }
	@mkdir -p $(MEASURE_BUILD)
	LEVEL=$(MEASURE_STAGE_LEVEL) SCRIPTS=$(FLOW_SCRIPTS) FLOW_HOME=$(FLOW_HOME) \
	  PARTITION_VIEWS=$(MEASURE_PARTITION_VIEWS) DATABASE=$(MEASURE_STAGE) \
	  OUTPUT=$(MEASURE_BUILD)/$(MEASURE_STAGE_LEVEL)_$(basename $(notdir $(MEASURE_STAGE))) \
	  $(OPENROAD_RUN) scripts/estimate_views.tcl > $(MEASURE_BUILD)/estimate_$(MEASURE_STAGE_LEVEL).log 2>&1 \
	  || { tail -n 20 $(MEASURE_BUILD)/estimate_$(MEASURE_STAGE_LEVEL).log; exit 1; }

# ===========================================================================
# Fault cases
# ===========================================================================

# Each script must fail on a bad input: a flat session without its top
# netlist, the partition with a slowed capture clock pin and a slowed data
# pin, lane figures with one lane out of limit and one lane missing, and a
# database with half its cells in SLVT
MEASURE_FAULT := $(MEASURE_BUILD)/fault

.PHONY: measure-fault
measure-fault:
	@mkdir -p $(MEASURE_FAULT)
	@echo "measure-fault: flat session without its top netlist"
	@if $(MEASURE_SESSION_ipoib_bridge) NETLIST=$(MEASURE_FAULT)/missing.v CORNER=slow CHECKS=flat_timing \
	    $(STA_RUN) scripts/sta_session.tcl > $(MEASURE_FAULT)/missing.log 2>&1; then \
	  echo "measure-fault: the session passed without its netlist"; exit 1; \
	fi
	grep "NETLIST is missing" $(MEASURE_FAULT)/missing.log
	@echo "measure-fault: partition with a slowed clock pin and data pin"
	SOURCE=$(MEASURE_PARTITION_SPEF) OUTPUT=$(MEASURE_FAULT)/eth_port.spef tclsh tests/cases/measure_spef_fault.tcl
	@if $(MEASURE_SESSION_eth_port) SPEF=$(MEASURE_FAULT)/eth_port.spef CORNER=slow \
	    CHECKS="flat_timing clock_targets" LANE_FIGURES=$(MEASURE_FAULT)/lanes.txt \
	    $(STA_RUN) scripts/sta_session.tcl > $(MEASURE_FAULT)/eth_port.log 2>&1; then \
	  echo "measure-fault: the slowed pins passed"; exit 1; \
	fi
	grep -E "^(FAIL  setup core_clk|FAIL  rx_fclk_2 capture spread|PASS  rx_fclk_[013] capture spread|[0-9]+ passed)" $(MEASURE_FAULT)/eth_port.log
	awk '$$1 == "FAIL" && $$2 == "setup" && $$3 == "core_clk" && $$4 < -1000 { found = 1 } END { exit !found }' $(MEASURE_FAULT)/eth_port.log
	grep -q "^FAIL  rx_fclk_2 capture spread" $(MEASURE_FAULT)/eth_port.log
	test $$(grep -c "^PASS  rx_fclk_[013] capture spread" $(MEASURE_FAULT)/eth_port.log) -eq 3
	@echo "measure-fault: lane figures out of limit, then short of a lane"
	@if LANES_SLOW=tests/cases/measure_lanes_slow.txt LANES_FAST=tests/cases/measure_lanes_fast.txt \
	    TABLE=$(MEASURE_FAULT)/lane_table.rst tclsh scripts/lane_table.tcl > $(MEASURE_FAULT)/lanes_limit.log 2>&1; then \
	  echo "measure-fault: a lane out of limit passed"; exit 1; \
	fi
	grep -E "^(FAIL|[0-9]+ passed)" $(MEASURE_FAULT)/lanes_limit.log
	grep -q "^FAIL  eth_port lane 2 SS" $(MEASURE_FAULT)/lanes_limit.log
	@if LANES_SLOW=tests/cases/measure_lanes_slow.txt LANES_FAST=tests/cases/measure_lanes_fast_short.txt \
	    TABLE=$(MEASURE_FAULT)/lane_table_short.rst tclsh scripts/lane_table.tcl > $(MEASURE_FAULT)/lanes_short.log 2>&1; then \
	  echo "measure-fault: a missing lane passed"; exit 1; \
	fi
	grep "tx of lane -,3 missing at FF" $(MEASURE_FAULT)/lanes_short.log
	@echo "measure-fault: partition database with half its cells in SLVT"
	DATABASE=$(MEASURE_PARTITION_DATABASE) OUTPUT=$(MEASURE_FAULT)/slvt.odb \
	  $(OPENROAD_RUN) tests/cases/measure_slvt_fault.tcl > $(MEASURE_FAULT)/slvt_fault.log 2>&1 \
	  || { tail -n 5 $(MEASURE_FAULT)/slvt_fault.log; exit 1; }
	@if DATABASE=$(MEASURE_FAULT)/slvt.odb $(OPENROAD_RUN) scripts/cell_share.tcl > $(MEASURE_FAULT)/slvt.log 2>&1; then \
	  echo "measure-fault: half the cells in SLVT passed"; exit 1; \
	fi
	grep "^FAIL  SLVT share" $(MEASURE_FAULT)/slvt.log
	@echo "measure-fault: every script failed on its bad input"
