# ---------------------------------------------------------------------------
# backend.mk
# Clock tree, routing and final views of both levels
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================

# The Python that carries the klayout module
PYTHON_EXE ?= python3

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Technology and cell views for the GDS merge. The SRAMs have no layout and
# stay black boxes. The top's partition LEF is the one that its floorplan
# read.
STREAM_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

STREAM_LEF_eth_port     := $(STREAM_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
STREAM_LEF_ipoib_bridge := $(STREAM_LEF) \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeram7_256x32.lef fakeregfile_128x64.lef) \
  $(firstword $(FINAL_VIEWS_ipoib_bridge))
STREAM_GDS_eth_port     := $(STREAM_GDS)
STREAM_GDS_ipoib_bridge := $(STREAM_GDS) $(FLOW_BUILD)/eth_port/final.gds

# Database that the final stage takes: each level's ECO on its detailed
# route, then a second hold pass. The partition's ECO repairs hold and slew
# and routes every signal net again. The top's adds hold buffers alone and
# routes only the nets that they change, since a full route of the top
# takes hours. Its drivers of nets over slew then take their SLVT flavour
# (9_slew) ahead of the second hold pass, which lists hold on the swapped
# cells.
ROUTED_eth_port     := 9_hold
ROUTED_ipoib_bridge := 9_hold
HOLD_FROM_eth_port     := 9_eco
HOLD_FROM_ipoib_bridge := 9_slew
ECO_SCRIPT_eth_port     := $(FLOW_SCRIPTS)/eco.tcl
ECO_SCRIPT_ipoib_bridge := $(FLOW_SCRIPTS)/eco_top.tcl

# The top's ECO routes the changed nets with every other wire held, and
# stops its router after pass 9 (ECO_END_ITER counts from pass 0) with
# whatever violations remain on those nets, since the router cannot move a
# held wire to clear them
ECO_END_ITER_eth_port     ?=
ECO_END_ITER_ipoib_bridge ?= 9

# The partition's full reroute moves hold by a few ps (eth_port_eco_7 read
# -1.7 ps at FF on an endpoint listed above 6 ps), so a second pass adds hold
# buffers alone on its result and routes only their nets, as the top's ECO
# does. Hold targets at the fast corner, data pins and scan inputs (ps).
HOLD_TARGET_eth_port := 4.0 3.0

# The top's first pass lists hold on the detailed route, before its own
# buffers are routed. Scan inputs get 4 ps in the second pass, against 3 ps
# in the first.
HOLD_TARGET_ipoib_bridge := 5.0 4.0

# A first pass through every stage can go on past global routing overflow
# (GRT_ALLOW_CONGESTION_LEVEL=1) after fewer rip-up passes
# (GRT_ITERATIONS_LEVEL), and stop the detailed router after a set number
# of passes (DRT_END_ITER_LEVEL). GRT_REPAIR_TIMING_LEVEL=0 leaves out the
# setup repair on global route parasitics. The partition runs the whole
# flow. The top runs as such a first pass until its clock routing and
# overflow are settled, with five rip-up passes and two detailed routing
# passes (DRT_END_ITER counts from the router's pass 0). The top leaves
# out route_global.tcl's setup repair: on the fourth build it ran over 40
# minutes on 1,191 endpoints from -203.3 ps without reporting a pass, most
# of it in the resizer's buffer removal estimates, and was stopped. Its
# setup is repaired by grt_setup.tcl instead, bounded (below).
GRT_ALLOW_CONGESTION_eth_port     ?=
GRT_ALLOW_CONGESTION_ipoib_bridge ?= 1
GRT_ITERATIONS_eth_port           ?= 50
GRT_ITERATIONS_ipoib_bridge       ?= 5
GRT_REPAIR_TIMING_eth_port        ?= 1
GRT_REPAIR_TIMING_ipoib_bridge    ?= 0
DRT_END_ITER_eth_port             ?=
DRT_END_ITER_ipoib_bridge         ?= 1

# The top also repairs hold on its global routes, before detailed routing,
# so that its routed ECO has fewer endpoints left: route_global.tcl's
# database becomes 8_grt_route.odb and grt_hold.tcl writes 8_grt.odb with
# the hold buffers. Before that, grt_setup.tcl repairs the top's setup on
# the same routes, bounded (8_grt_setup.odb), in place of route_global.tcl's
# unbounded repair.
GRT_HOLD_eth_port      :=
GRT_HOLD_ipoib_bridge  := 1
GRT_SETUP_eth_port     :=
GRT_SETUP_ipoib_bridge := 1

# The top's tree is a trunk and spine with early partition taps
CTS_SCRIPT_eth_port     := $(FLOW_SCRIPTS)/cts.tcl
CTS_SCRIPT_ipoib_bridge := $(FLOW_SCRIPTS)/cts_top.tcl

# ===========================================================================
# Corner reports
# ===========================================================================

# Timing, clock and lane figures of a stage's database, one corner a
# session, since a generated clock's latency mixes corners loaded together.
# Arguments: level, database stem, parasitics (placement, global_routing or
# a SPEF).
corner_reports = for corner in slow fast; do \
  $(STAGE_ENV_$(1)) CORNER=$$corner DATABASE=$(FLOW_BUILD)/$(1)/$(2).odb PARASITICS=$(3) \
    REPORT=$(FLOW_BUILD)/$(1)/$(2)_$$corner.rpt $(OPENROAD_RUN) $(FLOW_SCRIPTS)/report_corner.tcl \
    > $(FLOW_BUILD)/$(1)/$(2)_$$corner.log 2>&1 || exit 1; \
  done

# ===========================================================================
# Stages of one level
# ===========================================================================

define backend_stages
$(eval $(call stamp,$(1),cts,$(FLOW_BUILD)/$(1)/6_place.odb $(CTS_SCRIPT_$(1)) $(FLOW_SCRIPTS)/kit_corners.tcl constraints/$(1).func.sdc))
$(eval $(call stamp,$(1),route_global,$(FLOW_BUILD)/$(1)/7_cts.odb $(FLOW_SCRIPTS)/route_global.tcl $(FLOW_SCRIPTS)/kit.tcl constraints/$(1).func.sdc $(if $(GRT_HOLD_$(1)),$(FLOW_SCRIPTS)/grt_hold.tcl) $(if $(GRT_SETUP_$(1)),$(FLOW_SCRIPTS)/grt_setup.tcl)))
$(eval $(call stamp,$(1),route,$(FLOW_BUILD)/$(1)/8_grt.odb $(FLOW_SCRIPTS)/route_detail.tcl))
$(eval $(call stamp,$(1),eco,$(FLOW_BUILD)/$(1)/9_route.odb $(ECO_SCRIPT_$(1)) $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/kit.tcl constraints/$(1).func.sdc))
$(eval $(call stamp,$(1),slew,$(FLOW_BUILD)/$(1)/9_eco.odb $(FLOW_SCRIPTS)/slew_trim.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/kit.tcl constraints/$(1).func.sdc))
$(eval $(call stamp,$(1),hold,$(FLOW_BUILD)/$(1)/$(HOLD_FROM_$(1)).odb $(FLOW_SCRIPTS)/eco_top.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/kit.tcl constraints/$(1).func.sdc))
$(eval $(call stamp,$(1),final,$(FLOW_BUILD)/$(1)/$(ROUTED_$(1)).odb $(FLOW_SCRIPTS)/match_forwarded.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/kit.tcl constraints/$(1).func.sdc $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/stream_gds.py $(STREAM_GDS_$(1))))

$(eval $(call stamp,$(1),cts_report,$(FLOW_BUILD)/$(1)/7_cts.odb $(FLOW_SCRIPTS)/report_corner.tcl $(FLOW_SCRIPTS)/kit.tcl constraints/$(1).func.sdc))
$(eval $(call stamp,$(1),grt_report,$(FLOW_BUILD)/$(1)/8_grt.odb $(FLOW_SCRIPTS)/report_corner.tcl $(FLOW_SCRIPTS)/kit.tcl constraints/$(1).func.sdc))
$(eval $(call stamp,$(1),final_report,$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.spef $(FLOW_SCRIPTS)/report_corner.tcl $(FLOW_SCRIPTS)/kit.tcl constraints/$(1).func.sdc))

.PHONY: $(1)-cts $(1)-route-global $(1)-route $(1)-eco $(1)-final
$(1)-cts:          $(FLOW_BUILD)/$(1)/7_cts.odb $(FLOW_BUILD)/$(1)/7_cts_fast.rpt
$(1)-route-global: $(FLOW_BUILD)/$(1)/8_grt.odb $(FLOW_BUILD)/$(1)/8_grt_fast.rpt
$(1)-route:        $(FLOW_BUILD)/$(1)/9_route.odb
$(1)-eco:          $(FLOW_BUILD)/$(1)/9_eco.odb
$(1)-final:        $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/final_fast.rpt

$(FLOW_BUILD)/$(1)/7_cts.odb: $(FLOW_BUILD)/$(1)/.cts.inputs
	$$(STAGE_ENV_$(1)) $(OPENROAD_RUN) $(CTS_SCRIPT_$(1)) > $(FLOW_BUILD)/$(1)/cts.log 2>&1

$(FLOW_BUILD)/$(1)/8_grt.odb: $(FLOW_BUILD)/$(1)/.route_global.inputs
	$$(STAGE_ENV_$(1)) GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION_$(1)) GRT_ITERATIONS=$(GRT_ITERATIONS_$(1)) GRT_REPAIR_TIMING=$(GRT_REPAIR_TIMING_$(1)) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/route_global.tcl \
	  > $(FLOW_BUILD)/$(1)/route_global.log 2>&1
ifneq ($(GRT_HOLD_$(1)),)
	mv $(FLOW_BUILD)/$(1)/8_grt.odb $(FLOW_BUILD)/$(1)/8_grt_route.odb
ifneq ($(GRT_SETUP_$(1)),)
	$$(STAGE_ENV_$(1)) GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION_$(1)) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/grt_setup.tcl \
	  > $(FLOW_BUILD)/$(1)/grt_setup.log 2>&1
endif
	$$(STAGE_ENV_$(1)) GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION_$(1)) HOLD_PHASE=hold \
	  HOLD_INPUT=$(if $(GRT_SETUP_$(1)),8_grt_setup.odb,8_grt_route.odb) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/grt_hold.tcl \
	  > $(FLOW_BUILD)/$(1)/grt_hold.log 2>&1
	$$(STAGE_ENV_$(1)) GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION_$(1)) HOLD_PHASE=apply \
	  HOLD_INPUT=$(if $(GRT_SETUP_$(1)),8_grt_setup.odb,8_grt_route.odb) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/grt_hold.tcl \
	  > $(FLOW_BUILD)/$(1)/grt_hold_apply.log 2>&1
endif

# The router's thread count is pinned, so a rerun routes the same way
$(FLOW_BUILD)/$(1)/9_route.odb: $(FLOW_BUILD)/$(1)/.route.inputs
	$$(STAGE_ENV_$(1)) THREADS=$(FLOW_THREADS) DRT_END_ITER=$(DRT_END_ITER_$(1)) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/route_detail.tcl \
	  > $(FLOW_BUILD)/$(1)/route_detail.log 2>&1

# Hold endpoints at the fast corner, then the edits at the slow one with
# the changed nets routed again, each corner in a session of its own
$(FLOW_BUILD)/$(1)/9_eco.odb: $(FLOW_BUILD)/$(1)/.eco.inputs
	$$(STAGE_ENV_$(1)) ECO_PHASE=hold CORNER=fast $(OPENROAD_RUN) $(ECO_SCRIPT_$(1)) \
	  > $(FLOW_BUILD)/$(1)/eco_hold.log 2>&1
	$$(STAGE_ENV_$(1)) ECO_PHASE=apply CORNER=slow THREADS=$(FLOW_THREADS) \
	  GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION_$(1)) ECO_END_ITER=$(ECO_END_ITER_$(1)) \
	  $(OPENROAD_RUN) $(ECO_SCRIPT_$(1)) > $(FLOW_BUILD)/$(1)/eco_apply.log 2>&1

# Faster flavours for the drivers of nets over slew, listed at the slow
# corner on extracted wires and applied in a session without extraction
$(FLOW_BUILD)/$(1)/9_slew.odb: $(FLOW_BUILD)/$(1)/.slew.inputs
	$$(STAGE_ENV_$(1)) SLEW_PHASE=list ECO_FROM=9_eco ECO_TO=9_slew \
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/slew_trim.tcl > $(FLOW_BUILD)/$(1)/slew_list.log 2>&1
	$$(STAGE_ENV_$(1)) SLEW_PHASE=apply ECO_FROM=9_eco ECO_TO=9_slew \
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/slew_trim.tcl > $(FLOW_BUILD)/$(1)/slew_apply.log 2>&1

# Second hold pass, changed nets routed alone
$(FLOW_BUILD)/$(1)/9_hold.odb: $(FLOW_BUILD)/$(1)/.hold.inputs
	$$(STAGE_ENV_$(1)) ECO_PHASE=hold ECO_FROM=$(HOLD_FROM_$(1)) ECO_TO=9_hold ECO_HOLD_TARGET="$(HOLD_TARGET_$(1))" \
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_top.tcl > $(FLOW_BUILD)/$(1)/hold_list.log 2>&1
	$$(STAGE_ENV_$(1)) ECO_PHASE=apply ECO_FROM=$(HOLD_FROM_$(1)) ECO_TO=9_hold ECO_HOLD_TARGET="$(HOLD_TARGET_$(1))" \
	  THREADS=$(FLOW_THREADS) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_top.tcl > $(FLOW_BUILD)/$(1)/hold_apply.log 2>&1

# Forwarded clock trim at the slow corner, bits still short at the fast
# corner, the slow check of those, then fill, database, netlists, DEF and
# parasitics, then the GDS from the final DEF
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/.final.inputs
	$$(STAGE_ENV_$(1)) ROUTED=$(ROUTED_$(1)) MATCH_PHASE=slow CORNER=slow $(OPENROAD_RUN) $(FLOW_SCRIPTS)/match_forwarded.tcl \
	  > $(FLOW_BUILD)/$(1)/match_forwarded.log 2>&1
	$$(STAGE_ENV_$(1)) ROUTED=$(ROUTED_$(1)) MATCH_PHASE=fast CORNER=fast $(OPENROAD_RUN) $(FLOW_SCRIPTS)/match_forwarded.tcl \
	  > $(FLOW_BUILD)/$(1)/match_forwarded_fast.log 2>&1
	$$(STAGE_ENV_$(1)) ROUTED=$(ROUTED_$(1)) MATCH_PHASE=check CORNER=slow $(OPENROAD_RUN) $(FLOW_SCRIPTS)/match_forwarded.tcl \
	  > $(FLOW_BUILD)/$(1)/match_forwarded_check.log 2>&1
	$$(STAGE_ENV_$(1)) ROUTED=$(ROUTED_$(1)) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/finish.tcl > $(FLOW_BUILD)/$(1)/finish.log 2>&1
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/stream_gds.py --def $(FLOW_BUILD)/$(1)/final.def --top $(1) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(abspath $(STREAM_LEF_$(1))) \
	  --gds $(STREAM_GDS_$(1)) --allow-empty 'fake.*' --out $(FLOW_BUILD)/$(1)/final.new.gds \
	  > $(FLOW_BUILD)/$(1)/stream.log 2>&1
	mv $(FLOW_BUILD)/$(1)/final.new.gds $$@

$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.spef: $(FLOW_BUILD)/$(1)/final.gds

$(FLOW_BUILD)/$(1)/7_cts_fast.rpt: $(FLOW_BUILD)/$(1)/.cts_report.inputs
	$$(call corner_reports,$(1),7_cts,placement)

$(FLOW_BUILD)/$(1)/8_grt_fast.rpt: $(FLOW_BUILD)/$(1)/.grt_report.inputs
	$$(call corner_reports,$(1),8_grt,global_routing)

$(FLOW_BUILD)/$(1)/final_fast.rpt: $(FLOW_BUILD)/$(1)/.final_report.inputs
	$$(call corner_reports,$(1),final,$(FLOW_BUILD)/$(1)/final.spef)
endef

$(eval $(call backend_stages,eth_port))
$(eval $(call backend_stages,ipoib_bridge))

# ===========================================================================
# Partition views from the routed database
# ===========================================================================

# One session a corner, so each view keeps its own clock-to-output
$(eval $(call stamp,eth_port,final_views,$(FLOW_BUILD)/eth_port/final.odb $(FLOW_BUILD)/eth_port/final.spef $(FLOW_SCRIPTS)/write_final_views.tcl $(FLOW_SCRIPTS)/forwarded_arcs.py constraints/eth_port.func.sdc))

.PHONY: eth_port-final-views
eth_port-final-views: $(FLOW_BUILD)/eth_port/final_views/eth_port.lef

$(FLOW_BUILD)/eth_port/final_views/eth_port.lef: $(FLOW_BUILD)/eth_port/.final_views.inputs
	mkdir -p $(@D)
	for corner in slow fast typical; do \
	  $(STAGE_ENV_eth_port) CORNER=$$corner VIEWS=$(@D) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/write_final_views.tcl \
	    > $(FLOW_BUILD)/eth_port/final_views_$$corner.log 2>&1 || exit 1; \
	done

$(addprefix $(FLOW_BUILD)/eth_port/final_views/,eth_port_slow.lib eth_port_fast.lib eth_port_typical.lib): \
  $(FLOW_BUILD)/eth_port/final_views/eth_port.lef
