# ---------------------------------------------------------------------------
# detail_place.tcl
# Design repair and legal placement
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/5_global_place.odb
source $::env(SCRIPTS)/kit.tcl
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ===========================================================================
# Repair
# ===========================================================================

estimate_parasitics -placement
repair_design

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
