# ---------------------------------------------------------------------------
# floorplan_ipoib_bridge.tcl
# Top outline, partitions, SRAM rows and pins
# ---------------------------------------------------------------------------

source $::env(SCRIPTS)/kit.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design ipoib_bridge

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Instances of one master, in name order
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}

# Partitions and SRAMs are placed on a 0.432 um grid, which holds both the
# site width and the M5 pitch, so partition pins stay on the top's tracks
proc snap {value} {
  return [expr {round($value / 0.432) * 0.432}]
}

# ===========================================================================
# Outline
# ===========================================================================

lassign [master_size eth_port] port_width port_height
lassign [master_size fakeram7_256x256] bank_width bank_height
set margin       2.16
set channel      10.8
set pair_channel 20.0
set strip_min    48.0

# The row of partitions sets the width. The height holds the partitions, the
# bank row and the two strips, whose free area takes the top's own cells at
# 58%.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width  [expr {4 * $port_width + 3 * $channel + 2 * 0.432}]
set core_width  [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {($cell_area / 0.58 + $macro_area) / $core_width}]
set core_height [expr {max($core_height, $port_height + $bank_height + 2 * $strip_min)}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_top [expr {$margin + $core_height}]
set strips   [expr {$core_height - $port_height - $bank_height}]
set north_strip [expr {max($strip_min, 0.45 * $strips)}]
set bank_y   [snap [expr {$core_top - $port_height - $north_strip - $bank_height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, banks at y %.3f" \
  $cell_area $macro_area $core_width $core_height $bank_y]

# ===========================================================================
# Partitions
# ===========================================================================

# Four in a row along the north edge, lane pins up against the PCS
set port_y [expr {floor(($core_top - $port_height) / 2.16) * 2.16}]
set index 0
foreach name [instances_of eth_port] {
  set x [snap [expr {$margin + 0.432 + $index * ($port_width + $channel)}]]
  place_macro -macro_name $name -location [list $x $port_y] -orientation R0 -exact
  incr index
}

# ===========================================================================
# Coalescing banks
# ===========================================================================

# Four facing pairs. The west bank of a pair is mirrored so that its pins,
# on the left edge unmirrored, face the shared channel.
set pair_width [expr {2 * $bank_width + $pair_channel}]
set pair_gap   [expr {($core_width - 4 * $pair_width) / 3.0}]
set banks [instances_of fakeram7_256x256]
foreach {west east} $banks pair {0 1 2 3} {
  set x [expr {$margin + $pair * ($pair_width + $pair_gap)}]
  place_macro -macro_name $west -location [list [snap $x] $bank_y] -orientation MY -exact
  set x [expr {$x + $bank_width + $pair_channel}]
  place_macro -macro_name $east -location [list [snap $x] $bank_y] -orientation R0 -exact
}

# ===========================================================================
# Header pipeline memories
# ===========================================================================

# The tag table and the four merge-state macros stand in a row at the east
# end of the north strip, pins west, 12 um apart for their pin fan-out. In
# the strip's middle their comb left only M6 for the wires that join its
# east and west halves, and the first global route overflowed there.
set strip_y [expr {$bank_y + $bank_height}]
set memories [concat [instances_of fakeram7_256x32] [instances_of fakeregfile_128x64]]
set x [expr {$margin + $core_width - 2.0 - 8.36 - 4 * 20.0}]
foreach name $memories {
  set height [lindex [master_size [[[$block findInst $name] getMaster] getName]] 1]
  set y [expr {$strip_y + ($north_strip - $height) / 2.0}]
  place_macro -macro_name $name -location [list [snap $x] [snap $y]] -orientation R0 -exact
  set x [expr {$x + 20.0}]
}

# Keep-outs of 2 um around every macro
set ring [expr {int(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
    [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]
}

# ===========================================================================
# Lane pins
# ===========================================================================

# Each top lane pin stands on the north edge straight above the partition
# pin that it feeds
set layer M5
foreach name [instances_of eth_port] {
  set inst [$block findInst $name]
  regexp {([0-9]+)$} $name -> port
  set origin [lindex [$inst getLocation] 0]
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin_name [$mterm getName]
    if {![regexp {^(rx_|tx_)} $pin_name]} continue
    set box [$mterm getBBox]
    set x [expr {($origin + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    place_pin -pin_name p${port}_$pin_name -layer $layer -location [list $x $die_height] \
      -pin_size {0.024 0.2} -force_to_die_boundary
  }
}

# ===========================================================================
# Other pins
# ===========================================================================

# Streams on the south edge, s_axis to the west under segmentation and
# m_axis to the east under the egress reader. APB, resets and scan access
# on the west edge. The core clock enters at the south-west corner.
set half [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names core_clk -region bottom:0.5-1.5
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region bottom:4-[expr {$half - 2}]
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region bottom:[expr {$half + 2}]-[expr {$die_width - 4}]
set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr core_rst_n}] \
  -region left:4-[expr {$bank_y - 2}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region left:[expr {$bank_y}]-[expr {$port_y - 2}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

write_db $::env(BUILD)/2_floorplan.odb
