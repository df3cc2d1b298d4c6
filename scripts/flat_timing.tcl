# ---------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold by clock across both levels
# ---------------------------------------------------------------------------

# ===========================================================================
# Figures of each level alone
# ===========================================================================

# The slack table of the flow's corner report
proc level_figures {file} {
  if {![file readable $file]} {
    error "flat_timing: level report $file is missing"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set figures [dict create]
  set in_table 0
  foreach line $lines {
    if {[regexp {^clock\s+wns_ps\s+tns_ps\s+failing\s+hold_ps\s*$} $line]} {
      set in_table 1
      continue
    }
    if {!$in_table} continue
    if {[string trim $line] eq ""} break
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([0-9]+)\s+(-?[0-9.]+)\s*$} $line -> clock wns tns failing hold]} {
      error "flat_timing: line of $file not understood: $line"
    }
    dict set figures $clock [list $wns $tns $failing $hold]
  }
  if {[dict size $figures] == 0} {
    error "flat_timing: no slack table in $file"
  }
  return $figures
}

set alone [dict create]
if {$flat} {
  dict set alone ipoib_bridge [level_figures $::env(TOP_REPORT)]
  dict set alone eth_port     [level_figures $::env(PARTITION_REPORT)]
}

# ===========================================================================
# Slack by capture clock
# ===========================================================================

# Worst slack over every endpoint of the clock, and the sum over those that
# fail. A clock that captures no path at all is a failure of the session.
proc clock_slack {clock delay} {
  set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }

  # One path for each group, so recovery and removal come apart
  set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total]
}

# The same clock at each level alone. A partition clock drops the port
# prefix that the top gives it. The corner report lists setup slack only
# where it fails, and the worst hold slack.
proc alone_text {clock check} {
  set words {}
  dict for {name figures} $::alone {
    set local [expr {$name eq "eth_port" ? [regsub {^p[0-9]+_} $clock ""] : $clock}]
    if {[dict exists $figures $local]} {
      lassign [dict get $figures $local] wns tns failing hold
      if {$check eq "hold"} {
        lappend words "$name [format %.1f $hold]"
      } elseif {$failing == 0} {
        lappend words "$name met"
      } else {
        lappend words "$name [format "%.1f %.1f" $wns $tns]"
      }
    } elseif {$name eq "ipoib_bridge"} {
      error "flat_timing: $clock is missing from the top's own report"
    }
  }
  if {[llength $words] == 0} { return "" }
  return ", alone: [join $words {, }]"
}

puts ""
puts "flat_timing: $level at $corner"
puts ""

foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_property $clock name}]] {
  foreach {check delay} {setup max hold min} {
    set figures [clock_slack $clock $delay]
    if {[llength $figures] == 0} {
      verdict 0 "$check $clock" - "no path captured by the clock"
      continue
    }
    lassign $figures worst total
    verdict [expr {$worst >= 0.0}] "$check $clock" [format "%10.1f %11.1f" $worst $total] \
      "limit 0[alone_text $clock $check]"
  }
}

