# ---------------------------------------------------------------------------
# route_detail.tcl
# Detailed routing and antenna check
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/8_grt.odb
set_thread_count $::env(THREADS)

# ===========================================================================
# Routing
# ===========================================================================

set top_layer $::env(ROUTING_TOP)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route \
  -output_drc $::env(BUILD)/9_route_drc.rpt \
  -output_maze $::env(BUILD)/9_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "route_detail: $violations violations after detailed routing"

# ===========================================================================
# Checks
# ===========================================================================

set antenna_violations [check_antennas -report_file $::env(BUILD)/9_antenna.rpt]
puts "route_detail: $antenna_violations antenna violations"

if {![design_is_routed]} {
  error "route_detail: the design has unrouted nets"
}
report_design_area

write_db $::env(BUILD)/9_route.odb
