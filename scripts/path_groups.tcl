# Failing core_clk endpoints of a placed database, grouped by the first two levels of
# their instance name, with the worst slack of each group (printed in ps x 1000, since
# the kit's times are in ps), then the worst paths and the five worst endpoints into the
# store's records, segmentation, walker, pool and header pipeline.
#   BUILD=<folder with 6_place.odb> SCRIPTS=flow/scripts SDC=constraints/ipoib_bridge.func.sdc
#   PARTITION_VIEWS=build/eth_port/views openroad -exit scripts/path_groups.tcl
read_db $::env(BUILD)/6_place.odb
source $::env(SCRIPTS)/kit.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set groups [dict create]
foreach path [find_timing_paths -path_delay max -to [get_clocks core_clk] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set ep [get_full_name [get_property $path endpoint]]
  set parts [split $ep .]
  set key [join [lrange $parts 0 1] .]
  regsub {\\\[.*} $key {} key
  regsub {\[.*} $key {} key
  dict lappend groups $key [get_property $path slack]
}
dict for {k v} $groups { puts [format "GROUP %-50s %6d worst %8.1f" $k [llength $v] [expr {[tcl::mathfunc::min {*}$v]*1000}]] }
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
foreach to {u_page_store.u_records.* u_seg_path.* u_page_store.u_walker.* u_page_store.u_pool.* u_header_pipeline.*} {
  puts "=== to $to"
  report_checks -path_delay max -to [get_pins -hier $to/D -quiet] -digits 3 -format end -group_path_count 5
}
