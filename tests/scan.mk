# ---------------------------------------------------------------------------
# scan.mk
# Scan shift simulation and scan check fault cases
# ---------------------------------------------------------------------------

# Database that the shift runs on, placed until the final one exists
SCAN_STAGE ?= 6_place

SCAN_ENV = FLOW_HOME=$(FLOW_HOME) SCRIPTS=$(FLOW_SCRIPTS) THREADS=$(FLOW_THREADS)

.PHONY: scan-shift scan-shift-eth_port scan-shift-ipoib_bridge scan-shift-fault check-scan-fault

# ===========================================================================
# Shift simulation
# ===========================================================================

scan-shift: scan-shift-eth_port scan-shift-ipoib_bridge

scan-shift-eth_port: $(FLOW_BUILD)/eth_port/$(SCAN_STAGE).odb
	$(SCAN_ENV) DATABASE=$< CHAINS=$(FLOW_BUILD)/eth_port/5_stitch_chains.txt \
	  WORK=$(FLOW_BUILD)/eth_port/scan_shift bash scripts/scan_shift.sh eth_port

# The top runs the partition's netlist inside its own, so chains 0 to 31
# shift through all four partitions
scan-shift-ipoib_bridge: $(FLOW_BUILD)/ipoib_bridge/$(SCAN_STAGE).odb $(FLOW_BUILD)/eth_port/$(SCAN_STAGE).odb
	$(SCAN_ENV) DATABASE=$< CHAINS=$(FLOW_BUILD)/ipoib_bridge/5_stitch_chains.txt \
	  PARTITION_DATABASE=$(FLOW_BUILD)/eth_port/$(SCAN_STAGE).odb \
	  PARTITION_CHAINS=$(FLOW_BUILD)/eth_port/5_stitch_chains.txt \
	  PARTITION_VIEWS=$(FLOW_BUILD)/eth_port/views \
	  WORK=$(FLOW_BUILD)/ipoib_bridge/scan_shift bash scripts/scan_shift.sh ipoib_bridge

# ===========================================================================
# Fault cases
# ===========================================================================

# With one link of chain 3 cut, the shift must fail on chain 3 alone
scan-shift-fault: $(FLOW_BUILD)/eth_port/$(SCAN_STAGE).odb
	DATABASE=$< OUTPUT=$(FLOW_BUILD)/eth_port/scan_shift_fault.odb \
	  $(OPENROAD_RUN) tests/cases/scan_shift_fault.tcl > $(FLOW_BUILD)/eth_port/scan_shift_fault.log 2>&1
	if $(SCAN_ENV) DATABASE=$(FLOW_BUILD)/eth_port/scan_shift_fault.odb \
	    CHAINS=$(FLOW_BUILD)/eth_port/5_stitch_chains.txt WORK=$(FLOW_BUILD)/eth_port/scan_shift_fault \
	    bash scripts/scan_shift.sh eth_port > $(FLOW_BUILD)/eth_port/scan_shift_fault_run.log 2>&1; then \
	  echo "scan-shift-fault: the cut chain passed"; exit 1; \
	fi
	grep -E "^(chain|scan shift)" $(FLOW_BUILD)/eth_port/scan_shift_fault_run.log
	grep -q "^chain  3 .* MISS" $(FLOW_BUILD)/eth_port/scan_shift_fault_run.log
	grep -q "^scan shift: 7 of 8 chains pass" $(FLOW_BUILD)/eth_port/scan_shift_fault_run.log

# The floorplan check must fail on a copy with chain 1 cut, a flop traded
# between chains 0 and 5, and chain 2 ending on a first stage
check-scan-fault: $(FLOW_BUILD)/eth_port/5_stitch.odb
	$(STAGE_ENV_eth_port) $(OPENROAD_RUN) tests/cases/scan_chain_fault.tcl > $(FLOW_BUILD)/eth_port/scan_chain_fault.log 2>&1
	if $(STAGE_ENV_eth_port) DATABASE=$(FLOW_BUILD)/eth_port/scan_chain_fault.odb \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/eth_port/check_scan_fault.log 2>&1; then \
	  echo "check-scan-fault: the broken chains passed"; exit 1; \
	fi
	grep "^scan fault\|^FAIL" $(FLOW_BUILD)/eth_port/check_scan_fault.log
	grep -q "^scan fault: chain 0 mixes" $(FLOW_BUILD)/eth_port/check_scan_fault.log
	grep -q "^scan fault: chain 1 does not reach scan_out" $(FLOW_BUILD)/eth_port/check_scan_fault.log
	grep -q "^scan fault: chain 2 ends on a first synchronizer stage" $(FLOW_BUILD)/eth_port/check_scan_fault.log
	grep -q "^scan fault: chain 5 mixes" $(FLOW_BUILD)/eth_port/check_scan_fault.log
