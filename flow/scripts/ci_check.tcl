# ---------------------------------------------------------------------------
# ci_check.tcl
# Constraints, macros and supply of the placed partition
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/5_stitch.odb
source $::env(SCRIPTS)/kit.tcl

set block    [ord::get_db_block]
set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ===========================================================================
# Constraints that match nothing
# ===========================================================================

# Every object query of the SDC is counted while it is read. A query with
# -quiet may come back empty on purpose and is not counted.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [::ci_@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "@ $args" }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::ci_$command ::$command
}
verdict [expr {[llength $unmatched] == 0}] sdc_objects \
  "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

# ===========================================================================
# Unconstrained endpoints
# ===========================================================================

# A forwarded clock leaves on an output that carries its generated clock and
# is no data endpoint. check_setup also lists endpoints whose hold check alone
# is cut, such as a reset into a synchronizer under set_max_delay, so each is
# looked up again for a setup path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained {}
set listing 0
foreach line [split $text \n] {
  if {[regexp {unconstrained endpoints} $line]} { set listing 1; continue }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$name in $clock_ports} continue
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} { set endpoint [get_ports -quiet $name] }
    if {[llength [find_timing_paths -path_delay max -to $endpoint]] == 0} { lappend unconstrained $name }
    continue
  }
  set listing 0
}
verdict [expr {[llength $unconstrained] == 0}] unconstrained_endpoints \
  "[llength $unconstrained] endpoints [lrange $unconstrained 0 4]"

# ===========================================================================
# Macro legality
# ===========================================================================

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend illegal "$name not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend illegal "$name outside the core" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "$name off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set with [$other getBBox]
    if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] &&
        [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} { lappend illegal "$name overlaps [$other getName]" }
  }
}
verdict [expr {[llength $macros] > 0 && [llength $illegal] == 0}] macros \
  "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 4]"

# ===========================================================================
# Supply
# ===========================================================================

# Cells are not on their rows yet, so the grid is checked on its own and
# every supply pin for a net
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict $ok supply_$net [expr {$ok ? "grid and every supply pin connected" : $message}]
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
verdict [expr {$floating == 0}] supply_pins "$floating supply pins on no net"

if {$failures} { exit 1 }
