# ---------------------------------------------------------------------------
# detail_place.tcl
# Design repair and legal placement
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/5_stitch.odb
source $::env(SCRIPTS)/kit.tcl
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan enable free in the flow, as in global placement
unset_case_analysis [get_ports scan_en]

# ===========================================================================
# Repair
# ===========================================================================

estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1

# Setup repair against ideal clocks. Hold waits for the clock tree.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 90
report_worst_slack -max -digits 1
report_tns -digits 1

# ===========================================================================
# Legalization
# ===========================================================================

# The floorplan's blockages steer the global placer. The legalizer reads
# each hard blockage as full, so it would empty a channel that the placer
# filled to its density bound, and it flags the end caps of the rows in the
# blocked channels and gaps. Once placed, every blockage turns soft.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# Global placement leaves a few cells in the blocked gaps between bank
# pairs, up to 40 um from a free row, past the legalizer's default reach
detailed_placement -max_displacement 50
optimize_mirroring
check_placement -verbose

# Repair buffers need their supply pins joined
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/6_place.odb
