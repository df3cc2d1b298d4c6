# ---------------------------------------------------------------------------
# floorplan_fault.tcl
# Partition copy with a lane clock pin moved south and the bank mirrored
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/5_stitch.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

# ===========================================================================
# Lane clock pin on the core side
# ===========================================================================

set bterm [$block findBTerm rx_fclk_0]
foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $bterm]
set layer [[[ord::get_db] getTech] findLayer M5]
set x [expr {[$die xMin] + 4000}]
odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + 24}] [expr {[$die yMin] + 100}]
$pin setPlacementStatus PLACED

# ===========================================================================
# Bank mirrored about the x axis
# ===========================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(BUILD)/floorplan_fault.odb
