# ---------------------------------------------------------------------------
# report_corner.tcl
# Timing, clock and lane figures at one corner
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)
source $::env(SCRIPTS)/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Parasitics from a SPEF, or else estimated from the global routes or the
# placement of an earlier stage
source $platform/setRC.tcl
set parasitics $::env(PARASITICS)
switch -- $parasitics {
  placement      { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $parasitics }
}

set report [open $::env(REPORT) w]
puts $report "corner $corner, parasitics [file tail $parasitics], [file tail $::env(DATABASE)]"

# ===========================================================================
# Slack by capture clock
# ===========================================================================

puts $report ""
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

# ===========================================================================
# Receive lanes
# ===========================================================================

# Clock arrival at each lane's capture registers, the endpoints of its data
# pins, taken late from the hold paths
puts $report ""
puts $report [format "%-10s %6s %14s %14s %12s %12s" lane flops insertion_ps spread_ps setup_ps hold_ps]
foreach port [lsort -dictionary [lmap port [get_ports -quiet *rx_fclk_*] {get_full_name $port}]] {
  regexp {^(.*)rx_fclk_([0-9]+)$} $port -> prefix lane
  set arrivals {}
  set hold 1e9
  foreach path [find_timing_paths -path_delay min -from [get_ports ${prefix}rx_data_${lane}*] \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend arrivals [expr {[$path target_clk_delay] * 1e12}]
    set hold [expr {min($hold, [$path slack] * 1e12)}]
  }
  set setup 1e9
  foreach path [find_timing_paths -path_delay max -from [get_ports ${prefix}rx_data_${lane}*] \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set setup [expr {min($setup, [$path slack] * 1e12)}]
  }
  set arrivals [lsort -real $arrivals]
  puts $report [format "%-10s %6d %14.1f %14.1f %12.1f %12.1f" $port [llength $arrivals] \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $setup $hold]
}

# ===========================================================================
# Transmit lanes
# ===========================================================================

# Data arrival at each pin less the falling edge of the lane's forwarded
# clock there, both with the SDC's derates. Late data against the early
# clock bounds the window above, early data against the late clock below.
if {[llength [get_clocks -quiet *tx_fclk_*]] > 0} {
  puts $report ""
  puts $report [format "%-10s %6s %14s %14s %12s %12s" lane bits skew_max_ps skew_min_ps setup_ps hold_ps]
  foreach clock [lsort -dictionary [lmap clock [get_clocks *tx_fclk_*] {get_property $clock name}]] {
    regexp {^(.*)tx_fclk_([0-9]+)$} $clock -> prefix lane
    set skew_max -1e9
    set setup 1e9
    set bits 0
    foreach path [find_timing_paths -path_delay max -to [get_ports ${prefix}tx_data_${lane}*] \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set skew [expr {([$path data_arrival_time] - [$path target_clk_delay]) * 1e12}]
      set skew_max [expr {max($skew_max, $skew)}]
      set setup [expr {min($setup, [$path slack] * 1e12)}]
      incr bits
    }
    set skew_min 1e9
    set hold 1e9
    foreach path [find_timing_paths -path_delay min -to [get_ports ${prefix}tx_data_${lane}*] \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set skew [expr {([$path data_arrival_time] - [$path target_clk_delay]) * 1e12}]
      set skew_min [expr {min($skew_min, $skew)}]
      set hold [expr {min($hold, [$path slack] * 1e12)}]
    }
    puts $report [format "%-10s %6d %14.1f %14.1f %12.1f %12.1f" ${prefix}tx_data_$lane $bits $skew_max $skew_min $setup $hold]
  }
}

close $report

# ===========================================================================
# Clock trees
# ===========================================================================

sta::redirect_file_append_begin $::env(REPORT)
puts ""
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
sta::redirect_file_end

report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}
