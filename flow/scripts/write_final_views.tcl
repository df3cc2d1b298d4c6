# ---------------------------------------------------------------------------
# write_final_views.tcl
# Routed partition abstract and timing view, one corner
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/final.odb
source $::env(SCRIPTS)/kit.tcl

# The view is written without the port driver, which write_timing_model
# would otherwise count into every arc, and with the built tree's latency
set ::timing_model_view 1
set ::clock_tree_built  1
read_sdc $::env(SDC)
read_spef $::env(BUILD)/final.spef

# The top supplies the source latency, so the view carries the partition's
# own insertion alone
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEWS)
write_timing_model -library_name eth_port_$corner -cell_name eth_port $views/eth_port_$corner.lib

# The forwarded clocks leave through an inverter: their two edge arcs become
# one inverting arc (forwarded_arcs.py says why)
exec python3 $::env(SCRIPTS)/forwarded_arcs.py $views/eth_port_$corner.lib >@ stdout

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/eth_port.lef
}
