# ---------------------------------------------------------------------------
# eco_top.tcl
# Top hold buffers on the routed database
# ---------------------------------------------------------------------------

set build $::env(BUILD)
set phase $::env(ECO_PHASE)

# Database routed, and the prefix of this pass's files: the top's pass on
# the detailed route, or the partition's second pass on its full-reroute ECO
set from 9_route
set to   9_eco
if {[info exists ::env(ECO_FROM)]} { set from $::env(ECO_FROM) }
if {[info exists ::env(ECO_TO)]}   { set to   $::env(ECO_TO) }
set start [clock seconds]

# Hold is listed at the fast corner and repaired at the slow one, each in a
# session of its own, since a generated clock's latency mixes corners that
# are loaded together
switch -- $phase {
  hold    { set ::env(CORNER) fast }
  apply   { set ::env(CORNER) slow }
  default { error "eco_top: unknown ECO_PHASE $phase" }
}
if {$phase eq "apply" && ![file exists $build/${to}_list.txt]} {
  error "eco_top: no hold list $build/${to}_list.txt, run ECO_PHASE=hold first"
}

read_db $build/$from.odb
source $::env(SCRIPTS)/kit.tcl
source $::env(SCRIPTS)/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Scan enable free, as in the hold repair on global routes, so that shift
# paths are listed too
unset_case_analysis [get_ports scan_en]

# Extraction drops the router's patches, so the listing session extracts
# and the session that routes again reads its SPEF
if {$phase eq "hold"} {
  extract_wires $platform $build/${to}_extracted.spef
}
read_spef $build/${to}_extracted.spef
puts "eco_top: parasitics in [expr {[clock seconds] - $start}] s"

# Hold slack wanted at the fast corner (ps), as on global routes: 5 ps for
# flat timing's margin, 3 ps on scan inputs
set hold_target    5.0
set hold_target_si 3.0
if {[info exists ::env(ECO_HOLD_TARGET)]} {
  lassign $::env(ECO_HOLD_TARGET) hold_target hold_target_si
}

# ===========================================================================
# Hold: endpoints under the target at the fast corner
# ===========================================================================

# Each line holds the endpoint, its slack and its hold paths under the
# target, each with its slack and the instance input pins from the
# endpoint back, where a buffer can go when the endpoint itself has no
# setup slack to give. Up to path_limit paths are kept, one for each
# startpoint and edge.
if {$phase eq "hold"} {
  report_worst_slack -min -digits 1

  # A later search frees the paths of an earlier one, so the endpoints are
  # taken by name first
  set ends {}
  foreach end_path [find_timing_paths -path_delay min -slack_max $hold_target \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $end_path endpoint]] [get_property $end_path slack]]
  }

  set path_limit 100
  set file [open $build/${to}_list.txt w]
  set count 0
  set spared 0
  foreach end $ends {
    lassign $end pin slack
    if {[regexp {/SI$} $pin] && $slack >= $hold_target_si} {
      incr spared
      continue
    }
    set target [expr {[regexp {/SI$} $pin] ? $hold_target_si : $hold_target}]
    set paths {}
    foreach path [find_timing_paths -path_delay min -to [get_pins $pin] -slack_max $target \
                    -group_path_count $path_limit -endpoint_path_count $path_limit \
                    -unique_paths_to_endpoint] {
      set inputs {}
      foreach point [lreverse [get_property $path points]] {
        set point_pin [get_property $point pin]
        set name [get_full_name $point_pin]
        if {$name eq $pin || [get_property $point_pin direction] ne "input"} continue
        if {[llength [get_ports -quiet $name]] > 0} continue
        if {[lsearch -exact $inputs $name] < 0} { lappend inputs $name }
      }
      lappend paths [list [format %.2f [get_property $path slack]] $inputs]
    }
    puts $file [list $pin [format %.2f $slack] $paths]
    puts [format "eco_top: hold %.1f ps at %s, %d paths" $slack $pin [llength $paths]]
    incr count
  }
  close $file
  puts "eco_top: $count endpoints under $hold_target ps of hold slack at the fast corner,\
        $spared scan inputs between $hold_target_si and $hold_target ps left,\
        [expr {[clock seconds] - $start}] s"
  exit
}

# ===========================================================================
# Apply: chains that setup slack allows at the slow corner
# ===========================================================================

report_worst_slack -max -digits 1
report_tns -digits 1

# Hold gained and setup lost per HB1xp67, as measured on the top's global
# routes: 12.5 ps of hold a buffer at the fast corner, up to 40 ps of setup
# at the slow one
set hold_buffer [get_lib_cells HB1xp67_ASAP7_75t_R]
set hold_gain   12.5
set setup_spare 40.0

# A pin can take a buffer unless its net or cell is held or on a clock
proc open_pin {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} { return 0 }
  return [expr {![[$iterm getInst] isDoNotTouch]}]
}

set stream [open $build/${to}_list.txt]
set hold_list [split [string trim [read $stream]] \n]
close $stream

# The endpoint takes the chain where its setup slack allows. Otherwise each
# of its hold paths takes one at the nearest pin back along it that can
# give the delay. Input ports that feed a register over short branches and
# a long setup path meet there: seg_input's head_length[0] has a branch
# from each of several s_axis_tkeep bits, and a chain on the worst branch
# alone left the next at -14.5 ps (run ipoib_bridge_eco_1).
set chains [dict create]
set walked {}
set moved          0
set left           0
set held_endpoints 0
foreach line $hold_list {
  if {$line eq ""} continue
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
    error "eco_top: unreadable line in ${to}_list.txt: $line"
  }
  lassign $line name slack paths
  if {[llength [get_pins -quiet $name]] != 1} {
    error "eco_top: listed pin $name not found"
  }

  set target [expr {[regexp {/SI$} $name] ? $hold_target_si : $hold_target}]
  set need   [expr {max(1, int(ceil(($target - $slack) / $hold_gain)))}]
  if {![open_pin $name]} {
    puts "eco_top: hold at $name left, its net or cell is held"
    incr held_endpoints
    continue
  }
  set spare [get_property [get_pins $name] slack_max]
  if {int(floor($spare / $setup_spare)) >= $need} {
    if {![dict exists $chains $name] || [dict get $chains $name] < $need} {
      dict set chains $name $need
    }
    continue
  }

  set taken {}
  foreach path $paths {
    lassign $path path_slack inputs
    set path_need [expr {max(1, int(ceil(($target - $path_slack) / $hold_gain)))}]
    set best ""
    set best_count 0
    foreach pin [concat [list $name] $inputs] {
      if {![open_pin $pin]} continue
      set count [expr {min($path_need, int(floor([get_property [get_pins $pin] slack_max] / $setup_spare)))}]
      if {$count > $best_count} {
        set best $pin
        set best_count $count
      }
      if {$count == $path_need} break
    }
    if {$best eq ""} {
      incr left
      continue
    }
    if {![dict exists $chains $best] || [dict get $chains $best] < $best_count} {
      dict set chains $best $best_count
    }
    if {$best ne $name} { lappend walked $best }
    lappend taken $best
  }
  set taken [lsort -unique $taken]
  if {[llength $taken] == 0} {
    puts [format "eco_top: hold at %s left, no pin on its paths with %.0f ps of setup slack" $name $setup_spare]
    continue
  }
  puts [format "eco_top: hold at %s (%.1f ps, %.1f ps of setup slack) taken at %d pins on %d paths: %s" \
          $name $slack $spare [llength $taken] [llength $paths] $taken]
  incr moved
}

# A pin back on a path also delays the setup paths through it to other
# endpoints, and these may pass further chains, so all the chains on such
# a path must fit in its slack
foreach pin [lsort -unique $walked] {
  set count [dict get $chains $pin]
  foreach path [find_timing_paths -path_delay max -through [get_pins $pin] \
                  -slack_max [expr {($count + 4) * $setup_spare}] \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set other 0
    foreach point [get_property $path points] {
      set point_name [get_full_name [get_property $point pin]]
      if {$point_name ne $pin && [dict exists $chains $point_name]} {
        incr other [dict get $chains $point_name]
      }
    }
    set fit [expr {int(floor([get_property $path slack] / $setup_spare)) - $other}]
    if {$fit < $count} {
      puts "eco_top: chain at $pin cut from $count to $fit for [get_full_name [get_property $path endpoint]]"
      set count $fit
    }
  }
  if {$count < 1} {
    dict unset chains $pin
    incr left
  } else {
    dict set chains $pin $count
  }
}

set buffers 0
dict for {pin count} $chains { incr buffers $count }
puts "eco_top: $buffers buffers at [dict size $chains] pins, $moved endpoints taken back along\
      their paths, $left paths left for want of setup slack, $held_endpoints endpoints on held nets"

# ===========================================================================
# Apply: buffers, placement and incremental routing
# ===========================================================================

set top_layer    $::env(ROUTING_TOP)
set clock_bottom $::env(CLOCK_BOTTOM)
set_routing_layers -signal M2-$top_layer -clock $clock_bottom-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -start_incremental

# Cells that were there keep their places
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

# insert_buffer needs the detailed placer's grid, which this pass builds
# without moving a cell
detailed_placement

# Each buffer goes between the last one and the pin, at the pin
set touched {}
set index 0
dict for {name count} $chains {
  incr index
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco_top: no shape for pin $name"
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set link 0} {$link < $count} {incr link} {
    lappend touched [[$iterm getNet] getName]
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] -location $location \
      -buffer_name eco_hold_${index}_$link -net_name eco_hold_net_${index}_$link
    lappend touched [[$iterm getNet] getName]
  }
}

detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose

# Only the nets whose pins changed lose their wires
set changed_nets [lsort -unique $touched]
set destroyed 0
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_top: [llength $changed_nets] nets changed, $destroyed of them lose their wires"

set congestion {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) eq "1"} {
  set congestion -allow_congestion
}
global_route -end_incremental {*}$congestion
global_connect
puts "eco_top: edits and global routes in [expr {[clock seconds] - $start}] s"

# ===========================================================================
# Detailed routing of the changed nets
# ===========================================================================

# Every other routed net goes to the router as special wiring, a fixed
# obstacle that it neither loads nor checks. Left as they are, those nets
# are loaded by every router worker over the whole die: the first try took
# 12 minutes for pin access and 6 minutes for the first 10% of pass 0 at
# four threads, with 28.5 GB in use, and was stopped (run
# ipoib_bridge_eco_1). The nets' own wires
# are detached meanwhile, since the router drops the wires of special nets,
# and their guides are set aside, since it rejects guides on a special net
# (DRT-0218).
set pitr   [odb::new_dbWirePathItr]
set path   [odb::new_dbWirePath]
set pshape [odb::new_dbWirePathShape]
set held   [dict create]
set guides [dict create]
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWirePathItr_begin $pitr $wire
  while {[odb::dbWirePathItr_getNextPath $pitr $path]} {
    while {[odb::dbWirePathItr_getNextShape $pitr $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        # Direction 1 is horizontal and 2 vertical. A shape type other
        # than NONE keeps the router from extending the ends.
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
        odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE $direction
      }
    }
  }
  set entries {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend entries [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                       [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set guides $net $entries
  $net clearGuides
  dict set held $net [list $wire [$wire count]]
  incr shapes [$wire count]
  $wire detach
  $net setSpecial
}
puts "eco_top: [dict size $held] routed nets held as special wiring"

# The routed database's access points beside none for the new cells
# stopped the router's database update on SIGSEGV (dbITerm::setAccessPoint)
# in a trial on the partition's routed database, so the catalog is cleared
# and the router works out the access of every pin again
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set slot 0} {$slot < 16} {incr slot} { $mpin clearPinAccess $slot }
    }
  }
}
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

# ECO_END_ITER bounds the router's passes. At the top, passes 0 and 1 took
# 4 to 6 minutes each and the later ones 7 s to 5 minutes (run
# ipoib_bridge_eco_1).
set end_iter {}
if {[info exists ::env(ECO_END_ITER)] && $::env(ECO_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(ECO_END_ITER)]
}
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/${to}_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$end_iter
set violations [detailed_route_num_drvs]

# Held nets back as they were
set restored 0
dict for {net entry} $held {
  lassign $entry wire count
  if {[$net getWire] ne "NULL"} {
    error "eco_top: held net [$net getName] was given a wire"
  }
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
  incr restored [$wire count]
  foreach entry [dict get $guides $net] {
    lassign $entry layer via_layer x1 y1 x2 y2 congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}
if {$restored != $shapes} {
  error "eco_top: held nets had $shapes wire entries, $restored after routing"
}
global_connect

# The router sees only violations that touch the changed nets. Those of
# the routed database on the same nets went with their old wires, and the
# rest lie between wires that did not move.
set changed [dict create]
foreach name $changed_nets { dict set changed $name 1 }
set before 0
set before_changed 0
set stream [open $build/${from}_drc.rpt]
foreach line [split [read $stream] \n] {
  if {[string match "violation type:*" $line]} {
    incr before
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[string match "net:*" $source] && [dict exists $changed [string range $source 4 end]]} {
        incr before_changed
        break
      }
    }
  }
}
close $stream
puts "eco_top: $violations violations on the changed nets after detailed routing;\
      ${from}_drc.rpt holds $before, $before_changed of them on the changed nets,\
      so [expr {$before - $before_changed + $violations}] remain"
if {![design_is_routed]} {
  error "eco_top: the design has unrouted nets"
}

set antenna_violations [check_antennas -report_file $build/${to}_antenna.rpt]
puts "eco_top: $antenna_violations antenna violations"
report_design_area

# ===========================================================================
# Save
# ===========================================================================

set file [open $build/$to.txt w]
dict for {name count} $chains { puts $file [list $name $count] }
close $file
write_db $build/$to.odb
file delete $build/${to}_extracted.spef
puts "eco_top: done in [expr {[clock seconds] - $start}] s"
