# ---------------------------------------------------------------------------
# match_forwarded.tcl
# Forwarded clock delay trim on extracted parasitics
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/$::env(ROUTED).odb
source $::env(SCRIPTS)/kit.tcl
source $::env(SCRIPTS)/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set build $::env(BUILD)
set phase slow
if {[info exists ::env(MATCH_PHASE)]} { set phase $::env(MATCH_PHASE) }

# The routed wires moved the transmit window by up to 8 ps from the
# placement estimate that the delay chains were set by. Every threshold
# flavour of a chain buffer shares one footprint and pin layout, so the
# flavours can change on the routed database without new wires. Three
# sessions, one corner each, since a generated clock's latency mixes
# corners loaded together:
#   MATCH_PHASE=slow   CORNER=slow  trims each lane's clock chain and bits
#                                   at the slow corner, where the window is
#                                   narrowest, and writes 9_forward.txt
#   MATCH_PHASE=fast   CORNER=fast  takes those flavours; each bit under
#                                   fast_margin there tries its own
#                                   flavours, and a lane still under it
#                                   each single change of its clock chain
#                                   (options in 9_forward_fast.txt)
#   MATCH_PHASE=check  CORNER=slow  keeps the first option of each bit or
#                                   lane whose slow window stays at least
#                                   slow_floor or no worse, and merges the
#                                   lists
# finish.tcl applies the merged list. The first session's extraction serves
# all three, since a flavour swap keeps every wire; it is deleted at the
# end, since it drops the router's patches.
# Window slack wanted at the fast corner, and the least that a fast-corner
# change may leave at the slow one. Sign-off's extraction read lane 0's
# fast window 0.07 ps below this session's on the partition route of
# eth_port_eco_2 (-0.27 against -0.20 ps).
set fast_margin 1.0
set slow_floor  0.5
if {$phase eq "slow"} {
  extract_wires $platform $build/9_match.spef
}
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
set block [ord::get_db_block]
set choices [dict create]

# Instances from a port back to its launch register: buffers, then the
# register
proc path_cells {block port_name} {
  set cells {}
  set net [[$block findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

# The same cell in another threshold flavour, if the kit has it
proc flavour_of {master flavour} {
  regsub {_75t_(SL|L|R)$} [$master getName] "_75t_$flavour" other
  return [[ord::get_db] findMaster $other]
}

# Every flavour combination of a list of instances, as lists of masters
proc trials_of {cells} {
  set trials [list {}]
  foreach cell $cells {
    set longer {}
    foreach trial $trials {
      foreach flavour $::flavours {
        set other [flavour_of [$cell getMaster] $flavour]
        if {$other ne "NULL"} { lappend longer [concat $trial [list $other]] }
      }
    }
    set trials $longer
  }
  return $trials
}

# Tries every trial on the instances and keeps the one with the best slack.
# The swaps go through the database, which keeps the timer up to date.
proc best_trial {cells ports} {
  set start [window_slack $ports]
  set best_slack $start
  set best [lmap cell $cells {$cell getMaster}]
  foreach cell $cells { $cell setDoNotTouch 0 }
  foreach trial [trials_of $cells] {
    foreach cell $cells master $trial { $cell swapMaster $master }
    set slack [window_slack $ports]
    if {$slack > $best_slack + 0.05} {
      set best_slack $slack
      set best $trial
    }
  }
  foreach cell $cells master $best {
    $cell swapMaster $master
    $cell setDoNotTouch 1
    dict set ::choices [$cell getName] [$master getName]
  }
  return [list $start $best_slack]
}

# The timer keeps a generated clock's latency through a swapped cell until
# every delay is recomputed, so the clock side is searched one cell at a
# time, with a full update for each trial.
proc best_chain {cells ports} {
  sta::delays_invalid
  set start [window_slack $ports]
  set best_slack $start
  foreach cell $cells { $cell setDoNotTouch 0 }
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach cell $cells {
      set best [$cell getMaster]
      foreach flavour $::flavours {
        set other [flavour_of $best $flavour]
        if {$other eq "NULL" || $other eq $best} continue
        $cell swapMaster $other
        sta::delays_invalid
        set slack [window_slack $ports]
        if {$slack > $best_slack + 0.05} {
          set best_slack $slack
          set best $other
        }
      }
      $cell swapMaster $best
    }
  }
  sta::delays_invalid
  foreach cell $cells {
    $cell setDoNotTouch 1
    dict set ::choices [$cell getName] [[$cell getMaster] getName]
  }
  return [list $start $best_slack]
}

# Flavours from a list of cell and master lines
proc apply_choices {file} {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$::block findInst $name]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
    dict set ::choices $name $master
  }
  close $stream
  sta::delays_invalid
}

# The fast and check phases pass options: each line of 9_forward_fast.txt
# holds a port pattern, an option number and the cells and masters of one
# option. The check takes a pattern's options in order and keeps the first
# that leaves the slow window at slow_floor or better than it was.

# The clock chain of a lane's forwarded clock: its delay buffers, inverter
# and output buffer
proc lane_chain {clock} {
  regexp {^(.*)tx_fclk_([0-9]+)$} $clock -> prefix lane
  set delays [get_cells -quiet ${clock}_delay_*]
  return [lrange [path_cells $::block ${prefix}tx_fclk_$lane] 0 [expr {[llength $delays] + 1}]]
}

if {$phase eq "fast"} {
  apply_choices $build/9_forward.txt
  set ::choices [dict create]
  set file [open $build/9_forward_fast.txt w]
  set changed 0
  foreach clock [lsort [lmap clock [get_clocks -quiet *tx_fclk_*] {get_property $clock name}]] {
    regexp {^(.*)tx_fclk_([0-9]+)$} $clock -> prefix lane
    set pattern ${prefix}tx_data_${lane}*
    set ports [get_ports $pattern]
    if {[llength [get_cells -quiet ${clock}_delay_*]] == 0} continue

    # Bits under the margin first try their own flavours
    foreach port $ports {
      set name [get_full_name $port]
      if {[window_slack $port] >= $fast_margin} continue
      set cells [path_cells $block $name]
      set masters [lmap cell $cells {$cell getMaster}]
      lassign [best_trial $cells $port] before after
      puts [format "match: %s fast window %.2f ps, %.2f ps with its own flavours" $name $before $after]
      if {$after > $before} {
        puts $file [list $name 0 [lmap cell $cells {list [$cell getName] [[$cell getMaster] getName]}]]
        incr changed
      }
      # The slow choice stays in this session until the check
      foreach cell $cells master $masters {
        $cell setDoNotTouch 0
        $cell swapMaster $master
        $cell setDoNotTouch 1
      }
      sta::delays_invalid
    }

    # A lane still under the margin tries each single flavour change of its
    # clock chain. Changes that reach the margin come first, smallest gain
    # first, since they move the slow window least; then the others, best
    # first.
    sta::delays_invalid
    set start [window_slack $ports]
    if {$start >= $fast_margin} continue
    set reaching {}
    set others {}
    foreach cell [lane_chain $clock] {
      set current [$cell getMaster]
      $cell setDoNotTouch 0
      foreach flavour $::flavours {
        set other [flavour_of $current $flavour]
        if {$other eq "NULL" || $other eq $current} continue
        $cell swapMaster $other
        sta::delays_invalid
        set slack [window_slack $ports]
        if {$slack > $start + 0.05} {
          set option [list $slack [list [list [$cell getName] [$other getName]]]]
          if {$slack >= $fast_margin} { lappend reaching $option } else { lappend others $option }
        }
      }
      $cell swapMaster $current
      $cell setDoNotTouch 1
      sta::delays_invalid
    }
    set options [concat [lsort -real -index 0 $reaching] [lsort -real -decreasing -index 0 $others]]
    set index 0
    foreach option $options {
      lassign $option slack cells
      puts $file [list $pattern $index $cells]
      puts [format "match: %s option %d, fast window %.2f ps (was %.2f): %s" $clock $index $slack $start $cells]
      incr index
    }
    if {$index > 0} { incr changed }
  }
  close $file
  puts "match: $changed bits and lanes with options at the fast corner"
  exit
}

if {$phase eq "check"} {
  apply_choices $build/9_forward.txt
  set options [dict create]
  set stream [open $build/9_forward_fast.txt]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    lassign $line pattern index cells
    dict lappend options $pattern $cells
  }
  close $stream
  dict for {pattern list} $options {
    set ports [get_ports $pattern]
    set before [window_slack $ports]
    set kept -1
    set index 0
    foreach cells $list {
      set old {}
      foreach entry $cells {
        lassign $entry cell master
        set inst [$block findInst $cell]
        lappend old [list $inst [$inst getMaster]]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch 1
      }
      sta::delays_invalid
      set after [window_slack $ports]
      if {$after >= $slow_floor || $after >= $before} {
        foreach entry $cells {
          lassign $entry cell master
          dict set ::choices $cell $master
        }
        puts [format "match: %s option %d kept, slow window %.2f ps (was %.2f)" $pattern $index $after $before]
        set kept $index
        break
      }
      foreach entry $old {
        lassign $entry inst master
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch 1
      }
      sta::delays_invalid
      puts [format "match: %s option %d left out, slow window %.2f ps (was %.2f)" $pattern $index $after $before]
      incr index
    }
    if {$kept < 0} { puts "match: $pattern keeps its slow-corner flavours" }
  }
  set file [open $build/9_forward.txt w]
  dict for {cell master} $::choices { puts $file [list $cell $master] }
  close $file
  file delete $build/9_forward_fast.txt $build/9_match.spef
  exit
}

if {$phase ne "slow"} { error "match: unknown MATCH_PHASE $phase" }

foreach clock [lsort [lmap clock [get_clocks -quiet *tx_fclk_*] {get_property $clock name}]] {
  regexp {^(.*)tx_fclk_([0-9]+)$} $clock -> prefix lane
  set ports [get_ports ${prefix}tx_data_${lane}*]
  set delays [get_cells -quiet ${clock}_delay_*]
  if {[llength $delays] == 0} continue

  # The clock's output buffer and inverter join the delay chain, since
  # their flavours move the edge in smaller steps than a chain buffer's
  set chain [lrange [path_cells $block ${prefix}tx_fclk_$lane] 0 [expr {[llength $delays] + 1}]]

  # Clock delay chain against the whole lane
  lassign [best_chain $chain $ports] start chain_slack

  # Each data bit then tries the flavours of its own buffers and launch
  # register, which centres it in its own window. Early bits slowed this
  # way leave room to move the clock later, and late bits the reverse.
  set trimmed 0
  foreach port $ports {
    lassign [best_trial [path_cells $block [get_full_name $port]] $port] before after
    if {$after > $before} { incr trimmed }
  }

  # The clock chain once more, against the trimmed bits
  lassign [best_chain $chain $ports] -> final_slack
  puts [format "match: %s worst window slack %.1f ps, %.1f ps after the clock chain, %.1f ps with %d bits trimmed" \
    $clock $start $chain_slack $final_slack $trimmed]
}

# ===========================================================================
# Slew trim
# ===========================================================================

# A routed net or two can end a little over the slew limit. The driver of
# each such net takes the fastest flavour of its own cell, which keeps its
# footprint and wires.
proc slew_violators {file} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

# The session's own extraction differs a little from sign-off's, so the
# limit here lies 20 ps inside the 320 ps that sign-off holds.
set_max_transition 300 [current_design]
set violators [slew_violators $build/9_slew.rpt]
set drivers {}
foreach pin $violators {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} { lappend drivers [$load getInst] }
  }
}
foreach driver [lsort -unique $drivers] {
  set faster [flavour_of [$driver getMaster] SL]
  if {$faster eq "NULL" || $faster eq [$driver getMaster]} continue
  $driver setDoNotTouch 0
  $driver swapMaster $faster
  dict set choices [$driver getName] [$faster getName]
}
sta::delays_invalid
puts [format "match: %d load pins over the slew limit, %d drivers swapped, %d over after" \
  [llength $violators] [llength [lsort -unique $drivers]] [llength [slew_violators $build/9_slew.rpt]]]
file delete $build/9_slew.rpt

set file [open $build/9_forward.txt w]
dict for {cell master} $choices {
  puts $file [list $cell $master]
}
close $file
