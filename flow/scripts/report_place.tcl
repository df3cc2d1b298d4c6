# ---------------------------------------------------------------------------
# report_place.tcl
# Placed timing at SS, by clock
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/6_place.odb
source $::env(SCRIPTS)/kit.tcl
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ===========================================================================
# Slack by capture clock
# ===========================================================================

# Clocks are still ideal here, so forwarded clocks lack the delay of their
# inverter and output buffer, which the built tree adds
set report [open $::env(BUILD)/6_place_timing.rpt w]
puts $report [format "%-12s %10s %12s %8s %10s" clock wns_ps tns_ps failing hold_ps]
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  set hold 0.0
  foreach path [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1] {
    set hold [get_property $path slack]
  }
  puts $report [format "%-12s %10.1f %12.1f %8d %10.1f" $clock $wns $tns $failing $hold]
}
close $report

# ===========================================================================
# Threshold flavours
# ===========================================================================

set flavours {L 0 R 0 SL 0}
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
  if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
  dict incr flavours $flavour
  incr counted
}
set report [open $::env(BUILD)/6_place_timing.rpt a]
puts $report "cells $counted"
dict for {flavour count} $flavours {
  puts $report [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $counted}]]
}
close $report

# ===========================================================================
# Totals and worst paths
# ===========================================================================

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
