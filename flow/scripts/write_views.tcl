# ---------------------------------------------------------------------------
# write_views.tcl
# Partition abstract and timing view for one corner
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/6_place.odb
source $::env(SCRIPTS)/kit.tcl

# The view is written without the port driver, which write_timing_model
# would otherwise count into every arc
set ::timing_model_view 1
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set views $::env(PARTITION_VIEWS)
write_timing_model -library_name eth_port_$corner -cell_name eth_port $views/eth_port_$corner.lib

# The forwarded clocks leave through an inverter: their two edge arcs become
# one inverting arc (forwarded_arcs.py says why)
exec python3 $::env(SCRIPTS)/forwarded_arcs.py $views/eth_port_$corner.lib >@ stdout

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/eth_port.lef
}
