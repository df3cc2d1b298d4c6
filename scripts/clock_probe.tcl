# ---------------------------------------------------------------------------
# clock_probe.tcl
# Arrivals along the top's core_clk trunk, spine and tree at one corner
#
# Writes to PROBE_OUT one line a tree driver and one a register clock pin:
#   S name cell x y input_ps output_ps   trunk, spine and tap stages
#   P pin arrival_ps                      partition core_clk pins
#   D name cell output_ps x y loads       every driver of a clock net
#   R pin arrival_ps net                  every core_clk register clock pin
# PROBE_PARASITICS is placement, global_routing or a SPEF. The comparison of
# two such files is scripts/clock_compare.py.
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)
source $::env(SCRIPTS)/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $platform/setRC.tcl
switch -- $::env(PROBE_PARASITICS) {
  placement      { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $::env(PROBE_PARASITICS) }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PROBE_OUT) w]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { error "clock_probe: no arrival at [get_full_name $pin]" }
  return $value
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clock_(trunk|spine|tap|top_root)} $name]} continue
  lassign [$inst getLocation] x y
  puts $out [format "S %s %s %.1f %.1f %.1f %.1f" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [arrival [get_pins $name/A]] [arrival [get_pins $name/Y]]]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == eth_port" *] -filter "name == core_clk"] {
  puts $out [format "P %s %.1f" [get_full_name $pin] [arrival $pin]]
}

set drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    lassign [$inst getLocation] x y
    puts $out [format "D %s %s %.1f %.1f %.1f %d" [$inst getName] [[$inst getMaster] getName] [arrival $pin] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads]
    incr drivers
  }
}
set registers 0
foreach pin [all_registers -edge_triggered -clock [get_clocks core_clk] -clock_pins] {
  puts $out [format "R %s %.1f %s" [get_full_name $pin] [arrival $pin] [get_full_name [get_nets -of_objects $pin]]]
  incr registers
}
close $out
puts "clock_probe: $drivers tree drivers and $registers register clock pins written"
if {$drivers == 0 || $registers == 0} { error "clock_probe: empty tree" }
