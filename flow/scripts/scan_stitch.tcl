# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by clock domain and placed position
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/5_global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains of each clock, in scan port bits
set chains(eth_port) {
  rx_fclk_0 0
  rx_fclk_1 1
  rx_fclk_2 2
  rx_fclk_3 3
  tx_clk    4
  core_clk  {5 6 7}
}
set chains(ipoib_bridge) {
  pclk     32
  core_clk {33 34 35}
}

# ===========================================================================
# Clock domain of every flop
# ===========================================================================

# Follows a clock net back through buffers, inverters and clock gates to the
# input port that drives it
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set source ""
    foreach pin {A CLK} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [$input getNet]; break }
    }
    if {$source eq ""} { return "" }
    set net $source
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master]} continue
  set name [$inst getName]
  if {![string match SDFH* $master] && [$block findInst ${name}_scan_select] eq "NULL"} {
    error "scan stitch: $name ($master) has no scan data path"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} { error "scan stitch: no clock port found for $name" }
  dict lappend flops $port $name
}
foreach port [dict keys $flops] {
  if {![dict exists $chains($::env(LEVEL)) $port]} { error "scan stitch: flops on $port, which has no chain" }
}

# ===========================================================================
# Scan pins of a flop
# ===========================================================================

# SI on an SDFH, B1 of the select otherwise
proc scan_input {block name} {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  return [[$block findInst ${name}_scan_select] findITerm B1]
}

# Every flop needs a QN net to pass the chain on
proc scan_output {block name} {
  set iterm [[$block findInst $name] findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_scan_out]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Removes a net left without loads, and the buffers and ties that drove it
proc prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    if {![regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs { prune $input }
}

# ===========================================================================
# Order by position
# ===========================================================================

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stages of one synchronizer stay together and in order, at the place of the
# first, so a first stage always feeds its second and never ends a chain
proc placed_units {block names} {
  set groups [dict create]
  foreach name $names {
    if {[regexp {^(.*)\.stage\\?\[([0-9]+)\\?\]} $name -> prefix stage]} {
      dict lappend groups "sync $prefix" [list $stage $name]
    } else {
      dict set groups "flop $name" [list [list 0 $name]]
    }
  }
  set units {}
  dict for {key members} $groups {
    set members [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
    lappend units [concat [centre [$block findInst [lindex $members 0]]] [list $members]]
  }
  return $units
}

# Serpentine over columns, starting at the corner nearest the scan input.
# The column pitch of sqrt(3 A / n) balances the steps within a column
# against the turns between columns, and an even count of columns brings
# the chain back to the edge that it started from.
proc serpentine {units flop_count pin_x pin_y} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width  [expr {max(1.0, double($x_high - $x_low))}]
  set height [expr {max(1.0, double($y_high - $y_low))}]

  set pitch   [expr {sqrt(3.0 * $width * $height / $flop_count)}]
  set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
  set west_first  [expr {$pin_x <= ($x_low + $x_high) / 2}]
  set south_first [expr {$pin_y <= ($y_low + $y_high) / 2}]

  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {min($columns - 1, int(($x - $x_low) / $width * $columns))}]
    if {!$west_first} { set column [expr {$columns - 1 - $column}] }
    set upward [expr {($column % 2 == 0) == $south_first}]
    lappend keyed [list $column [expr {$upward ? $y : -$y}] $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# ===========================================================================
# Stitch
# ===========================================================================

set scan_port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set table [open $::env(BUILD)/5_stitch_chains.txt w]
puts $table [format "%-6s %-10s %6s %9s" chain clock flops wire_um]

set chain_count 0
set total_wire 0.0
dict for {port bits} $chains($::env(LEVEL)) {
  if {![dict exists $flops $port]} { error "scan stitch: no flops on $port" }
  set names [dict get $flops $port]
  set flop_count [llength $names]

  # Strips of equal flop count from west to east, one a chain
  set units [lsort -integer -index 0 [placed_units $block $names]]
  set strips {}
  set strip {}
  set filled 0
  set index 1
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= round($index * double($flop_count) / [llength $bits])} {
      lappend strips $strip
      set strip {}
      incr index
    }
  }
  if {[llength $strip]} { lappend strips $strip }
  if {[llength $strips] != [llength $bits]} {
    error "scan stitch: $port split into [llength $strips] strips for [llength $bits] chains"
  }

  foreach bit $bits strip $strips {
    set scan_in  [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    lassign [pin_centre $scan_in] pin_x pin_y
    set members [llength [concat {*}[lmap unit $strip {lindex $unit 2}]]]
    set ordered [serpentine $strip $members $pin_x $pin_y]

    # A first stage left alone by synthesis must still not end the chain
    if {[regexp {\.stage\\?\[0\\?\]} [lindex $ordered end 2 end]] && [llength $ordered] > 1} {
      set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    set names [concat {*}[lmap unit $ordered {lindex $unit 2}]]

    # Input: the port net, or the output of its port buffer
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    set port_buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set port_buffer $inst
      }
    }

    # An input that the RTL leaves unread got no port buffer in placement,
    # so one is added at the pin and legalized with the rest.
    if {$port_buffer eq ""} {
      set port_buffer [odb::dbInst_create $block $scan_port_buffer "scan_in_buffer_$bit"]
      $port_buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
      $port_buffer setPlacementStatus PLACED
      [$port_buffer findITerm A] connect $net
      [$port_buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_buffered_$bit"]
    }
    set net [[$port_buffer findITerm Y] getNet]

    set wire 0
    lassign [list $pin_x $pin_y] last_x last_y
    foreach name $names {
      [scan_input $block $name] connect $net
      set net [scan_output $block $name]
      lassign [centre [$block findInst $name]] x y
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
      lassign [list $x $y] last_x last_y
    }
    lassign [pin_centre $scan_out] out_x out_y
    incr wire [expr {abs($out_x - $last_x) + abs($out_y - $last_y)}]

    # The RTL ties scan_out low through a buffer, which global placement
    # kept as the port buffer. The buffer takes the last flop's output and
    # the tie goes.
    set port_net [$scan_out getNet]
    set driver ""
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      prune $old
    } else {
      if {[llength [$net getBTerms]] > 0} { error "scan stitch: last flop of chain $bit already drives a port" }
      $scan_out disconnect
      prune $port_net
      $scan_out connect $net
    }

    set wire_um [expr {double($wire) / $dbu}]
    set total_wire [expr {$total_wire + $wire_um}]
    puts [format "scan stitch: chain %2d on %-10s %5d flops %9.1f um" $bit $port [llength $names] $wire_um]
    puts $table [format "%-6d %-10s %6d %9.1f" $bit $port [llength $names] $wire_um]
    incr chain_count
  }
}
close $table

puts [format "scan stitch: %d chains, %.1f um of chain wire by Manhattan distance" $chain_count $total_wire]

# The scan port buffers join the supply nets like every other cell
global_connect

write_db $::env(BUILD)/5_stitch.odb
