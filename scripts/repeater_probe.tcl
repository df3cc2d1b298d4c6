# ---------------------------------------------------------------------------
# repeater_probe.tcl
# Delay of a clock repeater chain by cell and stage spacing, at one corner
#
# On a placed database (DATABASE), chains of six equal buffers are added
# along the south edge, driven from the core_clk port, and timed on the
# placement estimate with the clock wires of each layer in PROBE_LAYERS.
# A line a chain: layer, cell, spacing, the mean stage delay over stages 2
# to 4 (ps), that delay per um, and the slew at stage 3. The database is
# not written.
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)
source $::env(SCRIPTS)/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

set cells    {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set spacings {60 90 120 150 200}
set layers   $::env(PROBE_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm core_clk] getNet]
set chains {}
set index 0
foreach cell $cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "repeater_probe: no master $cell" }
  foreach spacing $spacings {
    set net $port_net
    set y [expr {5.0 + $index * 0.54}]
    for {set stage 0} {$stage <= 6} {incr stage} {
      set inst [odb::dbInst_create $block $master probe_${index}_$stage]
      $inst setLocation [expr {round((5.0 + $stage * $spacing) * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      if {$stage == 6} break
      set net [odb::dbNet_create $block probe_${index}_net_$stage]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
    }
    lappend chains [list $cell $spacing $index]
    incr index
  }
}

foreach layer $layers {
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
  foreach chain $chains {
    lassign $chain cell spacing index
    set first [get_property [get_pins probe_${index}_2/A] arrival_max_rise]
    set last  [get_property [get_pins probe_${index}_4/A] arrival_max_rise]
    set slew  [get_property [get_pins probe_${index}_3/A] slew_max]
    foreach value [list $first $last $slew] {
      if {![string is double -strict $value]} { error "repeater_probe: no timing on chain $index" }
    }
    set stage_delay [expr {($last - $first) / 2.0}]
    puts [format "repeater %s %-22s %4d um  %6.1f ps  %.3f ps/um  slew %6.1f ps" $layer $cell $spacing \
      $stage_delay [expr {$stage_delay / $spacing}] $slew]
  }
}
