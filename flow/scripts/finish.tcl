# ---------------------------------------------------------------------------
# finish.tcl
# Fill, final database, netlists, DEF and parasitics
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/$::env(ROUTED).odb

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD)
set block    [ord::get_db_block]

# ===========================================================================
# Forwarded clock trim
# ===========================================================================

# Flavours of the forwarded clock delay buffers, chosen on extracted
# parasitics by match_forwarded.tcl. The footprint and pins stay the same,
# so the wires do too.
set choices [open $build/9_forward.txt]
foreach line [split [read $choices] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
}
close $choices

# ===========================================================================
# Filler cells
# ===========================================================================

# Rows are filled once routed, with fillers that hold no metal but their
# rails, so they cannot break spacing to the wires. Each threshold flavour
# needs its own, so that a gap takes the implant of its neighbours. Decap
# cells are left out, since they carry M1 inside their outline.
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose

# Cells added since the power grid need their supply pins joined
global_connect

# ===========================================================================
# Database and netlists
# ===========================================================================

# The database and DEF are written before extraction, which drops the
# router's patches
write_db  $build/final.odb
write_def $build/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# ===========================================================================
# Parasitics
# ===========================================================================

# The kit has one set of extraction rules, so this one SPEF serves both the
# slow and the fast corner
source $::env(SCRIPTS)/extract.tcl
extract_wires $platform $build/final.spef
