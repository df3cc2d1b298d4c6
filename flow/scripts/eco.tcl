# ---------------------------------------------------------------------------
# eco.tcl
# Engineering change on the routed database: hold and slew
# ---------------------------------------------------------------------------
#
# Two sessions, one corner each, since a session with both corners loaded
# mixes their clock latencies on generated clocks:
#   ECO_PHASE=hold  CORNER=fast  extracts the wires, finds the endpoints
#                                whose hold slack lies under the target and
#                                the nets over the slew target, and writes
#                                them to 9_eco_hold.txt and 9_eco_slew.txt
#   ECO_PHASE=apply CORNER=slow  keeps those whose setup slack can give the
#                                delay, splits every net over the slew
#                                target at either corner, and routes the
#                                changed nets again
#
# The targets lie inside sign-off's limits, since this session's extraction
# differs a little from sign-off's.

set build   $::env(BUILD)
set phase   $::env(ECO_PHASE)

read_db $build/9_route.odb
source $::env(SCRIPTS)/kit.tcl
source $::env(SCRIPTS)/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Hold slack wanted at the fast corner, setup slack that a hold buffer may
# take at the slow one, and the slew held at both (ps). The data
# pin target leaves room for flat timing across the hierarchy, which reads
# a block's hold a few ps worse than the block alone. Scan inputs keep a
# smaller target: 1,056 of them lie under 8 ps on eth_port_route_2, and a
# buffer for each would be an ECO of its own. On eth_port_eco_5 a scan input
# repaired to 3 ps read -0.4 ps after the nets were routed again, so they
# are held to 5 ps.
set hold_target    6.0
set hold_target_si 5.0
set setup_spare  40.0
# Sign-off holds slew to 320 ps. On eth_port_eco_6 a net of 133 loads read
# 298 ps here at the slow corner and 321.6 ps at sign-off after the reroute,
# and 335.3 ps at the fast corner, which this stage did not check.
set slew_target  280.0
# Hold delay that one buffer gives at the fast corner in this block: on the
# partition rebuilt at b41724e one buffer took an endpoint from -18.6 to
# -4.3 ps. An endpoint further under its target gets a chain of buffers,
# one per step, as far as its setup slack allows (setup_spare per buffer).
set hold_gain    13.0

# Extraction drops the router's patches, so only the first session
# extracts, and the session that routes again reads its SPEF
if {$phase eq "hold"} {
  extract_wires $platform $build/9_eco_extracted.spef
}
read_spef $build/9_eco_extracted.spef

set block [ord::get_db_block]

# Nets whose load pins lie over the slew target at this session's corner
proc slew_nets {build target} {
  set_max_transition $target [current_design]
  sta::redirect_file_begin $build/9_eco_slew.rpt
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set nets {}
  set stream [open $build/9_eco_slew.rpt]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      lappend nets [[$iterm getNet] getName]
    }
  }
  close $stream
  file delete $build/9_eco_slew.rpt
  return [lsort -unique $nets]
}

# ===========================================================================
# Hold: endpoints under the target at the fast corner
# ===========================================================================

if {$phase eq "hold"} {
  set file [open $build/9_eco_hold.txt w]
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set pin   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[regexp {/SI$} $pin] && $slack >= $hold_target_si} continue
    puts $file [list $pin $slack]
    puts [format "eco: hold %.1f ps at %s" $slack $pin]
    incr count
  }
  close $file
  puts "eco: $count endpoints under $hold_target ps of hold slack (scan inputs $hold_target_si ps) at the fast corner"

  set fast_nets [slew_nets $build $slew_target]
  set file [open $build/9_eco_slew.txt w]
  foreach name $fast_nets { puts $file $name }
  close $file
  puts "eco: [llength $fast_nets] nets over $slew_target ps of slew at the fast corner"
  exit
}

if {$phase ne "apply"} { error "eco: unknown ECO_PHASE $phase" }

# ===========================================================================
# Apply: choose the edits at the slow corner
# ===========================================================================

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst setup slack through an endpoint pin
proc setup_slack {pin} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -to [get_pins $pin] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set hold_buffer [get_lib_cells HB1xp67_ASAP7_75t_R]
set edits {}
set touched {}

set stream [open $build/9_eco_hold.txt]
set hold_list [split [string trim [read $stream]] \n]
close $stream
foreach line $hold_list {
  if {$line eq ""} continue
  lassign $line pin slack
  set spare [setup_slack $pin]
  set target [expr {[regexp {/SI$} $pin] ? $hold_target_si : $hold_target}]
  set count [expr {max(1, int(ceil(($target - $slack) / $hold_gain)))}]
  set count [expr {min($count, int(floor($spare / $setup_spare)))}]
  if {$count < 1} {
    puts [format "eco: hold at %s left, only %.1f ps of setup slack" $pin $spare]
    continue
  }
  lappend edits [list hold $pin $count]
}

# Nets over the slew target at either corner
set stream [open $build/9_eco_slew.txt]
set fast_nets [split [string trim [read $stream]] \n]
close $stream
set slow_nets [slew_nets $build $slew_target]
puts "eco: [llength $slow_nets] nets over $slew_target ps of slew at the slow corner"
foreach name [lsort -unique [concat $slow_nets $fast_nets]] {
  if {$name ne ""} { lappend edits [list slew $name] }
}
puts "eco: [llength $edits] edits: [join [lmap edit $edits {lindex $edit 0}] { }]"

# ===========================================================================
# Apply: edits, placement and routing of the changed nets
# ===========================================================================

set top_layer $::env(ROUTING_TOP)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_BOTTOM)-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -start_incremental

# Cells that were there keep their places
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

set index 0
foreach edit $edits {
  lassign $edit kind name count
  incr index
  if {$kind eq "hold"} {
    # A chain of hold buffers in front of the endpoint's data pin, each
    # inserted between the last one and the pin
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [pin_xy $iterm] x y
    for {set link 0} {$link < $count} {incr link} {
      set net [$iterm getNet]
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_${index}_$link -net_name eco_hold_net_${index}_$link
      lappend touched [$net getName] eco_hold_net_${index}_$link
    }
    puts "eco: $count hold buffers eco_hold_${index}_* before $name"
  } else {
    # The half of the loads away from the driver gets a buffer of the
    # driver's own cell, or of its strength, at its centre
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      puts "eco: slew on $name left, no driver or a single load"
      continue
    }
    lassign [pin_xy $driver] dx dy
    set xs [lmap iterm $loads {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $loads {lindex [pin_xy $iterm] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set from [expr {$axis == 0 ? $dx : $dy}]
    set keyed [lsort -real -index 0 [lmap iterm $loads {
      list [expr {abs([lindex [pin_xy $iterm] $axis] - $from)}] $iterm
    }]]
    set far [lmap entry [lrange $keyed [expr {[llength $keyed] / 2}] end] {lindex $entry 1}]
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [pin_xy $iterm] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set cell [[[$driver getInst] getMaster] getName]
    # An inverting driver gets a buffer of about its strength instead of a
    # copy of itself, which would invert the loads that it takes
    if {[regexp {^INVx([0-9]+)[a-z]*(_ASAP7_75t_[A-Z]+)$} $cell -> drive flavor]} {
      set cell [expr {$drive >= 10 ? "BUFx12f$flavor" : "BUFx4f$flavor"}]
    }
    set pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell [get_lib_cells $cell] -load_pins $pins \
      -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    lappend touched $name eco_slew_net_$index
    puts "eco: slew buffer eco_slew_$index ($cell) takes [llength $far] of [llength $loads] loads of $name"
  }
}

detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose

global_route -end_incremental
global_connect

# Every signal net loses its wires and is routed again from its guides.
# Kept wires did not survive the new cells: with the changed nets alone
# rerouted, the router held about 1,100 violations (M1 and M2 spacing, most
# of them to the supply rails) through three passes and then stopped on pins
# of untouched nets without an access point (DRT-1231).
# Nets on the block's ports keep their wires unless the ECO changed them:
# rerouted, the lane clock port nets, which keep the tree's double-spacing
# rule, and their neighbouring data pins on the M5 edge held 9 spacing
# violations through the router's later passes, which the first detailed
# route had cleared.
set changed_nets [lsort -unique $touched]
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getBTerms]] > 0 && [$net getName] ni $changed_nets} {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $changed_nets] nets changed, $rerouted nets routed again from their guides, $kept port nets kept"

set_thread_count $::env(THREADS)
detailed_route -output_drc $build/9_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
if {$violations > 0} {
  error "eco: $violations routing violations"
}

# Slack after the change, on estimated wires for the changed nets
report_worst_slack -max -digits 1
report_check_types -max_slew -violators -digits 1

set file [open $build/9_eco.txt w]
foreach edit $edits { puts $file $edit }
close $file
write_db $build/9_eco.odb
file delete $build/9_eco_extracted.spef
