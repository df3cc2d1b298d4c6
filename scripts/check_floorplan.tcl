# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Holds the placed partition to its floorplan and scan plan
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ===========================================================================
# Starting utilization
# ===========================================================================

# Cells and the bank over the core of the floorplan database, before scan
# and buffering grow them
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(BUILD)/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {$cell_area / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
verdict [expr {abs($utilization - 0.58) <= 0.01}] utilization \
  [format "%.3f at floorplan, 0.58 +- 0.01 planned" $utilization]

set aspect [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($aspect - 2.0) <= 0.02}] aspect [format "core height over width %.3f, 2.0 planned" $aspect]

# ===========================================================================
# Staging bank
# ===========================================================================

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { lappend banks $inst }
}
verdict [expr {[llength $banks] == 1}] bank_count "[llength $banks] staging banks, 1 planned"

foreach bank $banks {
  set box [$bank getBBox]
  set orient [$bank getOrient]
  verdict [expr {$orient eq "R0"}] bank_orientation "$orient, R0 planned so that its pins face west"
  set flush [expr {[$box xMax] == [$core xMax] && [$box yMin] == [$core yMin]}]
  verdict $flush bank_position \
    "lower right corner at ([microns [$box xMax]], [microns [$box yMin]]), core corner at ([microns [$core xMax]], [microns [$core yMin]])"

  # Keep-out of 2 um, in which no row and no standard cell may lie
  set halo [expr {2 * $dbu}]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set intruders 0
  set near {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$area xMax] &&
        [$area yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$area yMax]} {
      incr intruders
      lappend near [$row getName]
    }
  }
  # Global placement may still overlap the keep-out, so cells are held to it
  # only once legalized, and the hard blockage must cover it before that
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [lindex $keep_out 0] && [$area yMin] <= [lindex $keep_out 1] &&
        [$area xMax] >= [lindex $keep_out 2] && [$area yMax] >= [lindex $keep_out 3]} { set covered 1 }
  }
  if {!$covered} {
    incr intruders
    lappend near "no blockage over the keep-out"
  }
  set legal [expr {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)}]
  foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set area [$inst getBBox]
    if {[$area xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$area xMax] &&
        [$area yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$area yMax]} {
      incr intruders
      lappend near [$inst getName]
    }
  }
  verdict [expr {$intruders == 0}] bank_keep_out \
    "$intruders rows[expr {$legal ? " or cells" : ""}] within 2 um of the bank [lrange $near 0 4]"
}

# ===========================================================================
# Pin sides
# ===========================================================================

# Centre and edge of every port, by name
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set pin_x([$bterm getName]) [$box xCenter]
  set on_north([$bterm getName]) [expr {[$box yMax] == [$die yMax]}]
  set on_south([$bterm getName]) [expr {[$box yMin] == [$die yMin]}]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

set misplaced {}
foreach name [array names pin_x] {
  set lane_pin [regexp {^(rx_data_|rx_fclk_|tx_data_|tx_fclk_|rx_rst_n|tx_clk|tx_rst_n)} $name]
  if {$lane_pin && !$on_north($name)} { lappend misplaced "$name not north" }
  if {!$lane_pin && !$on_south($name)} { lappend misplaced "$name not south" }
  if {[string match rx_* $name] && $pin_x($name) >= $middle} { lappend misplaced "$name not in the west half" }
  if {[string match tx_* $name] && $pin_x($name) <= $middle} { lappend misplaced "$name not in the east half" }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] pins off their side [lrange [lsort $misplaced] 0 4]"

# Each lane's clock and data form one run of pins that no other pin enters
set split_lanes {}
foreach direction {rx tx} {
  foreach lane {0 1 2 3} {
    set members [lsearch -all -inline -regexp [array names pin_x] "^${direction}_(data_${lane}\\\[|fclk_${lane}$)"]
    set xs [lmap name $members {set pin_x($name)}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach name [array names pin_x] {
      if {$name in $members || !$on_north($name)} continue
      if {$pin_x($name) > $low && $pin_x($name) < $high} { lappend split_lanes "$name inside ${direction} lane $lane" }
    }
    if {[llength $members] != 37} { lappend split_lanes "${direction} lane $lane has [llength $members] pins" }
  }
}
verdict [expr {[llength $split_lanes] == 0}] lane_groups \
  "[llength $split_lanes] faults [lrange $split_lanes 0 4]"

set clock_offset [expr {abs($pin_x(core_clk) - $middle)}]
verdict [expr {$clock_offset <= 2 * $dbu}] core_clk_pin \
  "[microns $clock_offset] um from the middle of the south edge, 2 um allowed"

# ===========================================================================
# Scan
# ===========================================================================

# Clock of each chain, by scan port bit
set chain_clocks(eth_port) {
  0 rx_fclk_0
  1 rx_fclk_1
  2 rx_fclk_2
  3 rx_fclk_3
  4 tx_clk
  5 core_clk
  6 core_clk
  7 core_clk
}
set chain_clocks(ipoib_bridge) {
  32 pclk
  33 core_clk
  34 core_clk
  35 core_clk
}
set chain_plan $chain_clocks($::env(LEVEL))

set missing {}
set scan_names [list scan_en]
foreach bit [dict keys $chain_plan] {
  lappend scan_names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach name $scan_names {
  if {[$block findBTerm $name] eq "NULL"} { lappend missing $name }
}
verdict [expr {[llength $missing] == 0}] scan_ports "[llength $missing] scan ports missing $missing"

set plain 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} { incr plain }
  if {[string match DFF* $master] || [string match SDFH* $master]} { incr flops }
}
verdict [expr {$plain == 0 && $flops > 0}] scan_swap "$plain of $flops flops without a scan path"

# Follows a clock net back through buffers, inverters and clock gates to the
# input port that drives it
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {A CLK} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [$input getNet]; break }
      }
    }
    if {$source eq ""} { return "" }
    set net $source
  }
  return ""
}

# The scan data pins that a net reaches, directly, through the select of a
# flop with an asynchronous reset, or through buffers and inverters of repair
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { lappend found [list flop $inst] }
        if {$pin eq "B1" && [string match *_scan_select [$inst getName]]} {
          foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} { lappend found [list flop [$load getInst]] }
          }
        }
        if {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Each chain is followed from its scan_in port, one flop at a time
set chain_faults {}
set chained 0
set lengths [dict create]
dict for {bit clock} $chain_plan {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "chain $bit has no input"; continue }
  set net [$port getNet]
  set domains {}
  set length 0
  set last ""
  set ends_out 0
  while {$length < 100000} {
    set next {}
    foreach load [scan_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} { lappend next $object }
      if {$kind eq "port" && $object eq "scan_out\[$bit\]"} { set ends_out 1 }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { lappend chain_faults "chain $bit forks after $length flops" }
    set flop [lindex $next 0]
    dict set domains [clock_port [[$flop findITerm CLK] getNet]] 1
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  if {$length == 0} { lappend chain_faults "chain $bit is empty" }
  if {!$ends_out} { lappend chain_faults "chain $bit does not reach scan_out\[$bit\]" }
  if {[dict size $domains] > 1} { lappend chain_faults "chain $bit mixes [dict keys $domains]" }
  if {[dict size $domains] == 1 && [dict keys $domains] ne $clock} {
    lappend chain_faults "chain $bit runs on [dict keys $domains], planned on $clock"
  }
  # Database names keep the escape before each bracket
  if {[regexp {\.stage\\?\[0\\?\]} $last]} { lappend chain_faults "chain $bit ends on a first synchronizer stage" }
  incr chained $length
  dict lappend lengths $clock $length
  puts [format "chain %2d: %5d flops on %s" $bit $length [dict keys $domains]]
}

# Chains of one clock may differ by 1% of their mean length, which leaves
# room for synchronizers that stay whole
dict for {clock counts} $lengths {
  set mean [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}]
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > max(2, 0.01 * $mean)} { lappend chain_faults "chains on $clock differ by $spread flops" }
}

foreach fault $chain_faults { puts "scan fault: $fault" }
verdict [expr {[llength $chain_faults] == 0 && $chained == $flops}] scan_chains \
  "$chained of $flops flops in [dict size $chain_plan] chains, [llength $chain_faults] faults [lrange $chain_faults 0 4]"

# ===========================================================================
# Routing layers
# ===========================================================================

# The flow's top layer must be the specification's, and no pin or supply
# shape may lie above it
set limits [open signoff/$::env(LEVEL).limits.toml]
regexp {\ntop_layer\s*=\s*"(M[0-9])"} [read $limits] -> limit_layer
close $limits
verdict [expr {$::env(ROUTING_TOP) eq $limit_layer}] routing_setting \
  "flow top layer $::env(ROUTING_TOP), specification $limit_layer"

set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] [$layer getName]" }
    }
  }
}
verdict [expr {[llength $above] == 0}] routing_layers \
  "[llength $above] pins or supply shapes above $limit_layer [lrange [lsort -unique $above] 0 4]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
