# ---------------------------------------------------------------------------
# estimate_views.tcl
# Netlist and placement parasitics of an unrouted stage
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)
source $::env(SCRIPTS)/kit.tcl

# The tree builder names some nets after the buffer that they feed, and
# this SPEF then reads the net's inner nodes as pins of that buffer. Such
# nets are renamed before either view is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "estimate_views: ${name}_net already exists"
  }
  $net rename ${name}_net
}

# Clock wires on M5, as the flow's own stages estimate them
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(OUTPUT).spef

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(OUTPUT).v
