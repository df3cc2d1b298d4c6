# ---------------------------------------------------------------------------
# cell_share.tcl
# Threshold flavours and utilization of one level
# ---------------------------------------------------------------------------

# ===========================================================================
# Limits of the specification
# ===========================================================================

set slvt_share_max 0.28

# ===========================================================================
# Database
# ===========================================================================

set database $::env(DATABASE)
if {![file readable $database]} {
  error "cell_share: database $database is missing"
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ===========================================================================
# Cells by flavour
# ===========================================================================

# Fill and decap cells carry no logic and stay out of both figures. Tap
# cells count toward utilization but not toward the flavours.
set flavours [dict create L 0 R 0 SL 0]
set counted    0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "cell_share: $name of [$inst getName] has no threshold flavour"
  }
  dict incr flavours $flavour
  incr counted
}
if {$counted == 0} {
  error "cell_share: no standard cell in $database"
}

set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# ===========================================================================
# Verdicts
# ===========================================================================

set slvt_share [expr {double([dict get $flavours SL]) / $counted}]
set verdict [expr {$slvt_share <= $slvt_share_max ? "PASS" : "FAIL"}]

puts ""
puts "cell_share: [$block getName] from $database"
puts ""
puts [format "%-4s  %-28s %8.1f%%   limit %.0f%% of %d cells" $verdict "SLVT share" \
  [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}] $counted]
dict for {flavour count} $flavours {
  puts [format "info  %-28s %8.1f%%   %d cells" "$flavour share" [expr {100.0 * $count / $counted}] $count]
}
puts [format "info  %-28s %8.1f%%   cells %.0f um2 and macros %.0f um2 over a core of %.0f um2, no limit after the floorplan" \
  utilization [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

puts ""
puts "[expr {$verdict eq "PASS"}] passed, [expr {$verdict eq "FAIL"}] failed"
exit [expr {$verdict eq "FAIL"}]
