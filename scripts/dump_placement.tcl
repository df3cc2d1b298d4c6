# ==========================================================================
# dump_placement.tcl : instance boxes by unit for the layout picture
# ==========================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Unit of an instance: its first hierarchy level, or the master for macros
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^(u_[a-z_0-9]+)[./]} $name -> prefix]} {
    set unit $prefix
  } else {
    set unit other
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
