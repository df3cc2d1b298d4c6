# ---------------------------------------------------------------------------
# global_place.tcl
# Port buffers and timing-driven global placement
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/4_pdn.odb
source $::env(SCRIPTS)/kit.tcl
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The flow leaves the scan enable free, so that it gets a port buffer and a
# fanout tree and shift paths get hold repair. Sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]

# ===========================================================================
# Port buffers
# ===========================================================================

# Lane data and forwarded clocks already leave through the matched output
# buffers of the RTL, so a second buffer would upset their match
set_dont_touch [get_nets -quiet {tx_data_* tx_fclk_* p*_tx_data_* p*_tx_fclk_*}]

# An input on the north edge that feeds only partition pins runs straight
# down from its pin into the partition, which buffers it itself. A port
# buffer would sit in the logic below the partition and take the net down
# across it and back.
set block [ord::get_db_block]
set north_edge [[$block getDieArea] yMax]
set direct_inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {[[$bterm getBBox] yMax] != $north_edge} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set direct 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "eth_port"} { set direct 0 }
  }
  if {$direct} {
    $net setDoNotTouch 1
    incr direct_inputs
  }
}
puts "global_place: $direct_inputs inputs run straight into partitions"

buffer_ports -inputs
buffer_ports -outputs

# ===========================================================================
# Placement
# ===========================================================================

# The routability model sees the layers and adjustments of global routing
set top_layer $::env(ROUTING_TOP)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.5

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 0 -pad_right 0

# Port and repair buffers need their supply pins joined
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(BUILD)/5_global_place.odb
