# ---------------------------------------------------------------------------
# cts.tcl
# Clock trees, forwarded clock match and timing repair
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/6_place.odb
source $::env(SCRIPTS)/kit_corners.tcl
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan enable free in the flow, as in placement
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# Tree buffers are SLVT. In LVT a receive lane's capture registers were
# clocked 162 ps after its pin, over the 150 ps that the lane allows.
set tree_buffer_cell BUFx12f_ASAP7_75t_SL
set root_buffer_cell BUFx16f_ASAP7_75t_SL

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ===========================================================================
# Tie cells
# ===========================================================================

# Synthesis leaves one tie cell of each kind for the whole partition, and
# the TIEHI drove the set pins of 896 registers with a 6.7 ns slew. Each
# load gets a tie cell of its own beside it, legalized with the repair
# buffers below.
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# The tree builder gives macros a tree of their own, which clocked them well
# ahead of their registers. Their clock pins leave the net here and join the
# register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters($level)} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins detached"

# ===========================================================================
# Trees
# ===========================================================================

# Dummy loads are left out. With both corners loaded, the builder picks an
# inverter whose physical master it then fails to find (CTS-0118).
clock_tree_synthesis \
  -buf_list $tree_buffer_cell \
  -root_buf $root_buffer_cell \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# The SDC is read again once the tree exists, so that clocks propagate and
# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ===========================================================================
# Transmit lane leaves
# ===========================================================================

# The builder spread a lane's launch registers over several tx_clk leaves,
# 11 ps apart, which the transmit window cannot spare. Each lane's launch
# registers and its forwarded clock inverter move onto the one leaf net that
# already clocks most of them. Leaf buffers left without loads are removed.
proc launch_cells {block prefix lane} {
  set registers {}
  set inverter ""
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set is_clock [expr {$name eq "${prefix}tx_fclk_$lane"}]
    if {!$is_clock && ![string match "${prefix}tx_data_${lane}\\\[*" $name]} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} break
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
        break
      }
      if {$is_clock && [string match INV* [[$inst getMaster] getName]]} {
        set inverter $inst
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list $registers $inverter]
}

proc prune_empty {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
    }
    if {[llength [$net getBTerms]] > 0} { return }
    set driver [driver_of $net]
    if {$driver eq ""} { return }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

foreach bterm [$block getBTerms] {
  if {![regexp {^(.*)tx_fclk_([0-9]+)$} [$bterm getName] clock_port prefix lane]} continue
  lassign [launch_cells $block $prefix $lane] registers inverter
  if {$inverter eq ""} continue
  set sinks [list [$inverter findITerm A]]
  foreach register $registers { lappend sinks [$register findITerm CLK] }

  set count [dict create]
  foreach sink $sinks { dict incr count [[$sink getNet] getName] }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set leaf [$block findNet $leaf_name]

  set moved 0
  foreach sink $sinks {
    set old [$sink getNet]
    if {$old eq $leaf} continue
    $sink disconnect
    $sink connect $leaf
    prune_empty $old
    incr moved
  }
  puts "cts: $clock_port, [llength $registers] launch registers and inverter on $leaf_name, $moved moved"
}
estimate_parasitics -placement

# ===========================================================================
# Subtree balance
# ===========================================================================

# The builder balances gated against free branches coarsely, which left
# 120 ps of skew on core_clk. Each round finds the highest tree nets whose
# registers are all clocked more than 10 ps before the clock's 90th
# percentile, and puts one more buffer on each, so that the early branches
# close up on the rest. Late branches are left as they are. Arrivals are
# the slow corner's.
set balance_margin 10.0
set balance_rounds 6
set balance_count  0

# The net at a tree cell's clock or buffer input
proc upstream_net {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  foreach pin {A CLK} {
    set input [[$driver getInst] findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
  }
  return ""
}

# Latest register arrival below each tree net, with the tree's shape
proc subtree_arrivals {block registers} {
  set latest   [dict create]
  set children [dict create]
  set roots    [dict create]
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    while {$net ne ""} {
      if {[dict exists $latest $net] && [dict get $latest $net] >= $arrival} break
      dict set latest $net $arrival
      set parent [upstream_net $net]
      if {$parent eq ""} {
        dict set roots $net 1
        break
      }
      dict set children $parent $net 1
      set net $parent
    }
  }
  return [list $latest $children [dict keys $roots]]
}

proc early_nets {net latest children limit} {
  if {[dict get $latest $net] < $limit} { return [list $net] }
  set found {}
  if {[dict exists $children $net]} {
    foreach child [dict keys [dict get $children $net]] {
      lappend found {*}[early_nets $child $latest $children $limit]
    }
  }
  return $found
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

foreach clock [all_clocks] {
  set name [get_property $clock name]
  set registers [all_registers -edge_triggered -clock $clock -clock_pins]
  if {[llength $registers] == 0} continue
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
    set limit [expr {[percentile $arrivals 0.9] - $balance_margin}]
    lassign [subtree_arrivals $block $registers] latest children roots
    set early {}
    foreach root $roots {
      lappend early {*}[early_nets $root $latest $children $limit]
    }
    if {[llength $early] == 0} break
    foreach net $early {
      set buffer [insert_buffer -buffer_cell $tree_buffer_cell -net [get_nets [$net getName]] \
                    -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count]
      [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      incr balance_count
    }
    estimate_parasitics -placement
    puts [format "cts: %s round %d, %d branches more than %.0f ps early, spread %.1f to %.1f ps" \
      $name $round [llength $early] $balance_margin [percentile $arrivals 0] [percentile $arrivals 1]]
  }
}
puts "cts: $balance_count balance buffers"

# ===========================================================================
# SRAM clock pins on the register tree
# ===========================================================================

# A tree buffer drives a clock net. A leaf drives no other tree buffer.
proc tree_buffer {inst} {
  set output [$inst findITerm Y]
  return [expr {[$inst getSourceType] eq "TIMING" && [string match BUF* [[$inst getMaster] getName]]
                && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}

proc is_leaf {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} { return 0 }
  }
  return 1
}

# Nets from a leaf's input up to the root, through tree buffers alone. An
# empty list means the leaf hangs below a clock gate or another clock.
proc nets_to_root {leaf root} {
  set nets {}
  set net [[$leaf findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lappend nets $net
    if {$net eq $root} { return $nets }
    set driver [driver_of $net]
    if {$driver eq "" || ![tree_buffer [$driver getInst]]} { return {} }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

set leaves {}
foreach inst [$block getInsts] {
  if {[tree_buffer $inst] && [is_leaf $inst]} { lappend leaves $inst }
}

# A leaf that clocks registers itself. A leaf that drives only clock gates
# or delay buffers arrives well ahead of the registers behind them: on
# eth_port_eco_5 the staging SRAM went on a leaf of clock gates and was
# clocked 174 ps before the latest register.
proc clocks_registers {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { return 1 }
  }
  return 0
}

# Each pin goes on the tree net above its nearest free leaf of registers
# whose arrival comes closest to 40 ps before the leaf's own output. The
# SRAM is then clocked ahead of the registers around it, so its inputs need
# less hold delay.
set sram_lead 40.0
foreach entry $sram_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    if {![clocks_registers $leaf]} continue
    set box [$leaf getBBox]
    set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance >= $best_distance} continue
    if {[llength [nets_to_root $leaf $root]] == 0} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    error "cts: no free leaf of [$root getName] for [[$iterm getInst] getName]"
  }

  set leaf_arrival [get_property [sta_pin [$best findITerm Y]] arrival_max_rise]
  set tap ""
  set tap_offset 1e12
  foreach net [nets_to_root $best $root] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set arrival [get_property [sta_pin $driver] arrival_max_rise]
    set offset [expr {abs($leaf_arrival - $sram_lead - $arrival)}]
    if {$offset < $tap_offset} {
      set tap $net
      set tap_offset $offset
      set tap_arrival $arrival
    }
  }
  $iterm connect $tap
  puts [format "cts: %s/%s on %s, %.1f ps before leaf %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$tap getName] [expr {$leaf_arrival - $tap_arrival}] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}
estimate_parasitics -placement

# ===========================================================================
# Forwarded clocks
# ===========================================================================

# The forwarded clock leaves through an inverter and a buffer, quicker than
# the launch register's clock-to-output and the data buffer, so its edge is
# delayed by a chain of buffers ahead of the inverter. Late data less late
# clock at the pin buffers is brought to -8 ps at the slow corner, where
# setup and hold slack on the transmit window then come out about equal.
# The fast corner has more to spare. Slow arrivals are the session's
# maximum, since the generated clock's own latency mixes the corners.
set forward_target -8.0
set forward_limit  8
set forward_cell   BUFx2_ASAP7_75t_L

proc forward_skew {block data_ports clock_port} {
  set clock_pin [sta_pin [driver_of [[$block findBTerm $clock_port] getNet]]]
  set data_late -1e9
  foreach port $data_ports {
    set data_pin [sta_pin [driver_of [[$block findBTerm $port] getNet]]]
    set data_late [expr {max($data_late, [get_property $data_pin arrival_max_rise],
                             [get_property $data_pin arrival_max_fall])}]
  }
  return [expr {$data_late - [get_property $clock_pin arrival_max_fall]}]
}

foreach bterm [$block getBTerms] {
  if {![regexp {^(.*)tx_fclk_([0-9]+)$} [$bterm getName] clock_port prefix lane]} continue
  set data_ports {}
  foreach data [$block getBTerms] {
    if {[string match "${prefix}tx_data_${lane}\\\[*" [$data getName]]} { lappend data_ports [$data getName] }
  }
  # At the top the lanes leave the partitions, which match them inside
  set output_buffer [[driver_of [$bterm getNet]] getInst]
  if {[[$output_buffer getMaster] isBlock]} continue
  set inverter [[driver_of [[$output_buffer findITerm A] getNet]] getInst]
  set inverter_input [get_pins [$inverter getName]/A]

  set skew [forward_skew $block $data_ports $clock_port]
  set start $skew
  set step  15.0
  set chain {}
  while {[llength $chain] < $forward_limit && $skew - $forward_target > $step / 2} {
    set count [llength $chain]
    lappend chain [get_full_name [insert_buffer -buffer_cell $forward_cell -load_pins $inverter_input \
      -buffer_name ${clock_port}_delay_$count -net_name ${clock_port}_delay_net_$count]]
    estimate_parasitics -placement
    set next [forward_skew $block $data_ports $clock_port]
    set step [expr {$skew - $next}]
    set skew $next
    if {$step <= 0} { error "cts: a delay buffer did not delay $clock_port" }
  }

  # A buffer of the chain delays by about 19 ps at the slow corner, more
  # than the window allows to spare. Each then takes the threshold flavour
  # that brings the skew closest to the target, a few ps quicker or slower.
  foreach buffer $chain {
    set best_flavour L
    foreach flavour {SL L R} {
      replace_cell [get_cells $buffer] BUFx2_ASAP7_75t_$flavour
      set trial [forward_skew $block $data_ports $clock_port]
      if {abs($trial - $forward_target) < abs($skew - $forward_target)} {
        set skew $trial
        set best_flavour $flavour
      }
    }
    replace_cell [get_cells $buffer] BUFx2_ASAP7_75t_$best_flavour
  }
  estimate_parasitics -placement
  set skew [forward_skew $block $data_ports $clock_port]
  puts [format "cts: %s %d delay buffers, late skew %.1f ps to %.1f ps" $clock_port [llength $chain] $start $skew]
}

# ===========================================================================
# Transmit lanes
# ===========================================================================

# Launch registers, lane buffers and forwarded clock cells keep their cells
# and nets from here on, so that repair leaves the match above alone. With
# both corners loaded it would chase misses that do not exist. The registers
# are held only now, since a dont_touch flop stops the tree builder.
proc lane_cells {block} {
  set cells {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(p[0-9]+_)?tx_(data|fclk)_[0-9]+} [$bterm getName]]} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} break
      lappend cells [$driver getInst]
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} break
      lappend nets $net
    }
  }
  return [list [lsort -unique $cells] [lsort -unique $nets]]
}

lassign [lane_cells $block] lane_insts lane_nets
foreach inst $lane_insts { $inst setDoNotTouch 1 }
foreach net $lane_nets { $net setDoNotTouch 1 }
puts "cts: [llength $lane_insts] transmit lane cells and [llength $lane_nets] nets held"

report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ===========================================================================
# Timing repair
# ===========================================================================

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75

# Hold is repaired to 5 ps, the margin that flat timing takes from a
# block's hold. At 10 ps some 4,300 scan hops needed a buffer and repair
# stopped at its buffer limit (RSZ-0060). The kit's hold buffers, barred by
# the platform's *xp* pattern, are freed for this step alone, since one of
# them does the work of several BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_utilization 75
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(BUILD)/7_cts.odb
