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
# buffers of the RTL, so a second buffer would upset their match. At the
# top the receive lane inputs go straight to the partition pins below them,
# since the partition buffers its own inputs, and a top port buffer placed
# in the logic area drew each lane net back past the partition's edge.
set_dont_touch [get_nets -quiet {tx_data_* tx_fclk_* p*_tx_data_* p*_tx_fclk_* p*_rx_*}]
buffer_ports -inputs
buffer_ports -outputs

# ===========================================================================
# Placement
# ===========================================================================

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 0 -pad_right 0

# Port and repair buffers need their supply pins joined
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(BUILD)/5_global_place.odb
