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

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers need their supply pins joined
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/6_place.odb
