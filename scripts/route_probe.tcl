# ---------------------------------------------------------------------------
# route_probe.tcl
# Global route probe with overflow binned by layer
# ---------------------------------------------------------------------------
#
# PROBE_DB, PROBE_RPT (the router's congestion report) and PROBE_BINS (lines
# of layer, x,y of a 25 um square, overflow). The router's report keeps only
# its first 10,000 markers of a kind, so the bins are read from the routing
# grid itself.

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# ===========================================================================
# Global route without congestion iterations
# ===========================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -congestion_iterations 0 -allow_congestion \
  -congestion_report_file $::env(PROBE_RPT) -verbose

# ===========================================================================
# Overflow by layer and 25 um square
# ===========================================================================

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
puts "gcells [llength $xs] x [llength $ys]"
set tech [[ord::get_db] getTech]
set out [open $::env(PROBE_BINS) w]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  array unset bin
  set total 0
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set bx [expr {int([lindex $xs $i] / 25000) * 25}]
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set over [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$over > 0} {
        set key "$bx,[expr {int([lindex $ys $j] / 25000) * 25}]"
        if {![info exists bin($key)]} { set bin($key) 0 }
        set bin($key) [expr {$bin($key) + $over}]
        set total [expr {$total + $over}]
      }
    }
  }
  puts "layer $name overflow $total"
  foreach key [array names bin] { puts $out "$name $key $bin($key)" }
}
close $out
