# ---------------------------------------------------------------------------
# balance_paths.tcl
# Window balance buffers on the clock paths of the latest top registers
#
# On a database after global route (DATABASE), with global-route
# parasitics at one corner: the BALANCE_COUNT latest core_clk register
# clock pins of the top (partitions and SRAMs aside), how many clock_balance
# buffers stand on each one's path to the root, and the first such path of
# each distinct leaf-side balance buffer.
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)
source $::env(SCRIPTS)/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -global_routing

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

set count $::env(BALANCE_COUNT)
set registers {}
foreach pin [all_registers -edge_triggered -clock [get_clocks core_clk] -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master] || $master eq "eth_port"} continue
  lappend registers [list $pin [get_property $pin arrival_max_rise]]
}
if {[llength $registers] < $count} { error "balance_paths: only [llength $registers] registers" }
set registers [lrange [lsort -real -index 1 -decreasing $registers] 0 [expr {$count - 1}]]

set histogram [dict create]
set first [dict create]
foreach entry $registers {
  lassign $entry pin arrival
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set chain {}
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match clock_balance* [$cell getName]]} { lappend chain [$cell getName]/[[$cell getMaster] getName] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  if {$depth == 60} { error "balance_paths: no root above [get_full_name $pin]" }
  dict incr histogram [llength $chain]
  if {[llength $chain] > 0 && ![dict exists $first [lindex $chain 0]]} {
    dict set first [lindex $chain 0] [format "%.1f ps %s" $arrival $chain]
  }
}
puts [format "balance_paths: %d latest registers, %.1f to %.1f ps" $count \
  [lindex $registers end 1] [lindex $registers 0 1]]
foreach buffers [lsort -integer [dict keys $histogram]] {
  puts "balance_paths: $buffers balance buffers on the path of [dict get $histogram $buffers] registers"
}
dict for {buffer path} $first { puts "balance_paths: $path" }
