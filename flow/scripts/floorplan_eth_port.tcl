# ---------------------------------------------------------------------------
# floorplan_eth_port.tcl
# Port partition outline, staging bank and pins
# ---------------------------------------------------------------------------

source $::env(SCRIPTS)/kit.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design eth_port

# ===========================================================================
# Outline
# ===========================================================================

# The core holds the synthesized cells and the bank at 58% and is twice as
# tall as it is wide. Its origin is 2.16 um in, a multiple of both the row
# height and the M4 pitch, so the bank's M4 pins land on tracks.
set utilization 0.58
set margin      2.16
set site_width  0.054
set row_height  0.270

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set core_width  [expr {sqrt($cell_area / $utilization / 2.0)}]
set core_width  [expr {ceil($core_width / (4 * $site_width)) * 4 * $site_width}]
set core_height [expr {ceil(2.0 * $core_width / (2 * $row_height)) * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $core_width $core_height [expr {$cell_area / ($core_width * $core_height)}]]

# ===========================================================================
# Staging bank
# ===========================================================================

# Flush in the south-east corner of the core, unturned, so its M4 pins on
# the left edge face the parser and insertion logic to the west
set bank [lindex [get_cells -filter "ref_name == fakeram7_256x256"] 0]
set bank_name [get_full_name $bank]
set bank_master [[$block findInst $bank_name] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_x [expr {$margin + $core_width - $bank_width}]
place_macro -macro_name $bank_name -location [list $bank_x $margin] -orientation R0 -exact

# A 2 um keep-out around the bank leaves its pins room to be reached
set halo  2.0
set box   [[$block findInst $bank_name] getBBox]
set dbu   [$block getDbUnitsPerMicron]
set ring  [expr {int($halo * $dbu)}]
odb::dbBlockage_create $block [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
  [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]

# ===========================================================================
# Pins
# ===========================================================================

set north_y  $die_height
set west_end 0.0
set east_end $die_width
set lane_span [expr {$die_width / 8.0}]

# Lane pins face the PCS on the north edge. Each lane's clock sits in the
# middle of its 36 data pins, receive lanes to the west, transmit to the east.
foreach lane {0 1 2 3} {
  set low  [expr {$lane * $lane_span + 0.5}]
  set high [expr {($lane + 1) * $lane_span - 0.5}]
  set names {}
  for {set bit 0} {$bit < 18} {incr bit} { lappend names "rx_data_${lane}\[$bit\]" }
  lappend names rx_fclk_$lane
  for {set bit 18} {$bit < 36} {incr bit} { lappend names "rx_data_${lane}\[$bit\]" }
  set_io_pin_constraint -pin_names $names -region top:$low-$high -group -order
}

foreach lane {0 1 2 3} {
  set low  [expr {($lane + 4) * $lane_span + 0.5}]
  set high [expr {($lane + 5) * $lane_span - 0.5}]
  set names {}
  for {set bit 0} {$bit < 18} {incr bit} { lappend names "tx_data_${lane}\[$bit\]" }
  lappend names tx_fclk_$lane
  for {set bit 18} {$bit < 36} {incr bit} { lappend names "tx_data_${lane}\[$bit\]" }
  set_io_pin_constraint -pin_names $names -region top:$low-$high -group -order
}

# Lane resets and the transmit clock between the lane groups of their half
set rx_middle [expr {2 * $lane_span}]
set tx_middle [expr {6 * $lane_span}]
set_io_pin_constraint -pin_names rx_rst_n -region top:[expr {$rx_middle - 0.4}]-[expr {$rx_middle + 0.4}]
set_io_pin_constraint -pin_names {tx_clk tx_rst_n} -region top:[expr {$tx_middle - 0.4}]-[expr {$tx_middle + 0.4}]

# Core-side pins face the top on the south edge, clear of the bank. The core
# clock enters at the middle of the edge, where the top's spine taps it.
set south_end [expr {$bank_x - 1.0}]
set middle    [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names core_clk -region bottom:[expr {$middle - 0.2}]-[expr {$middle + 0.2}]

set receive_end [expr {0.45 * $south_end}]
set config_end  [expr {0.60 * $south_end}]
set_io_pin_constraint -pin_names [get_ports {rxs_*}] -region bottom:0.5-$receive_end
set_io_pin_constraint -pin_names [get_ports {core_rst_n cfg_* stat_* scan_*}] \
  -region bottom:$receive_end-$config_end
set_io_pin_constraint -pin_names [get_ports {txs_*}] -region bottom:$config_end-$south_end

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

write_db $::env(BUILD)/2_floorplan.odb
