# ---------------------------------------------------------------------------
# match_forwarded.tcl
# Forwarded clock delay trim on extracted parasitics
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/9_route.odb
source $::env(SCRIPTS)/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set build $::env(BUILD)

# The routed wires moved the transmit window by up to 8 ps from the
# placement estimate that the delay chains were set by. Every threshold
# flavour of a chain buffer shares one footprint and pin layout, so the
# flavours can change on the routed database without new wires. This
# session times the slow corner alone, where the window is narrowest, and
# writes the flavours that finish.tcl then applies. The extraction here is
# thrown away with the session, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_match.spef
read_spef $build/9_match.spef

# Worst setup and hold slack over a lane's data pins
proc window_slack {ports} {
  set worst 1e9
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -to $ports -group_path_count 1000 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set flavours {SL L R}
set choices [open $build/9_forward.txt w]

foreach clock [lsort [lmap clock [get_clocks -quiet *tx_fclk_*] {get_property $clock name}]] {
  regexp {^(.*)tx_fclk_([0-9]+)$} $clock -> prefix lane
  set ports [get_ports ${prefix}tx_data_${lane}*]
  set chain [lsort [lmap cell [get_cells -quiet ${clock}_delay_*] {get_full_name $cell}]]
  if {[llength $chain] == 0} continue
  unset_dont_touch [get_cells $chain]

  # Every flavour of every chain buffer, at most 3 to the 4th trials
  set start [window_slack $ports]
  set best_slack $start
  set best_masters [lmap cell $chain {get_property [get_cells $cell] ref_name}]
  set trials [list {}]
  foreach cell $chain {
    set longer {}
    foreach trial $trials {
      foreach flavour $flavours { lappend longer [concat $trial $flavour] }
    }
    set trials $longer
  }
  foreach trial $trials {
    foreach cell $chain flavour $trial {
      replace_cell [get_cells $cell] BUFx2_ASAP7_75t_$flavour
    }
    set slack [window_slack $ports]
    if {$slack > $best_slack} {
      set best_slack $slack
      set best_masters [lmap flavour $trial {string cat BUFx2_ASAP7_75t_ $flavour}]
    }
  }
  foreach cell $chain master $best_masters {
    replace_cell [get_cells $cell] $master
    puts $choices "$cell $master"
  }
  puts [format "match: %s worst window slack %.1f ps to %.1f ps, %s" $clock $start $best_slack $best_masters]
}

close $choices
file delete $build/9_match.spef
