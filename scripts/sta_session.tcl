# ---------------------------------------------------------------------------
# sta_session.tcl
# Measurement session in sta, one level or flat
# ---------------------------------------------------------------------------

# ===========================================================================
# Inputs
# ===========================================================================

# A name that is unset or a file that is missing ends the session at once
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sta_session: $name is not set"
  }
  if {![file readable $::env($name)]} {
    error "sta_session: $name is missing ($::env($name))"
  }
  return $::env($name)
}

set level  $::env(LEVEL)
set corner $::env(CORNER)
set checks $::env(CHECKS)
set flat   [expr {$level eq "ipoib_bridge"}]

set netlist [input_file NETLIST]
set spef    [input_file SPEF]
set sdc     [input_file SDC]
if {$flat} {
  set partition_netlist [input_file PARTITION_NETLIST]
  set partition_spef    [input_file PARTITION_SPEF]
}

# Flat timing compares with each level's own corner report
if {$flat && "flat_timing" in $checks} {
  input_file TOP_REPORT
  input_file PARTITION_REPORT
}
if {"clock_targets" in $checks && ![info exists ::env(LANE_FIGURES)]} {
  error "sta_session: LANE_FIGURES is not set"
}
foreach check $checks {
  if {![file readable [file dirname [info script]]/$check.tcl]} {
    error "sta_session: no check named $check"
  }
}

# ===========================================================================
# Liberty
# ===========================================================================

# Standard cells come first, so that the session works in ps and fF. The
# partition is read as its netlist, never as its timing view.
set platform   $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $corner]

# The kit's Liberty has output pins with timing groups, which STA ignores
suppress_msg 1212

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}

# The SRAMs have a typical view only
foreach master {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# ===========================================================================
# Netlists
# ===========================================================================

if {$flat} {
  read_verilog $partition_netlist
}
read_verilog $netlist
link_design $level

set partitions {}
if {$flat} {
  foreach inst [get_cells -quiet -filter "ref_name == eth_port" *] {
    if {![get_property $inst is_hierarchical]} {
      error "sta_session: [get_full_name $inst] is linked as a cell, not as the eth_port netlist"
    }
    lappend partitions [get_full_name $inst]
  }
  if {[llength $partitions] != 4} {
    error "sta_session: [llength $partitions] eth_port instances in $netlist, 4 expected"
  }
}
puts "sta_session: $level at $corner, partitions {$partitions}"

# ===========================================================================
# Parasitics
# ===========================================================================

read_spef $spef
foreach inst $partitions {
  read_spef -path $inst $partition_spef
}

# Every loaded net must be annotated, since a net without parasitics would
# be timed as an ideal wire. A driver without loads (an unused port) is
# listed by the report too and is passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set listed 0
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section whole
    incr listed $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    incr listed $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "sta_session: unannotated driver $name not found in the netlist"
    }
    set loaded [expr {$section eq "partial"}]
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { set loaded 1 }
    }
    $edges finish
    if {$loaded} { lappend missing $name }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    error "sta_session: line of the annotation report not understood: $line"
  }
}
if {$section ne "partial"} {
  error "sta_session: parasitic annotation report not understood"
}
puts "sta_session: $listed drivers listed as not annotated, [llength $missing] of them loaded"
if {[llength $missing] > 0} {
  error "sta_session: [llength $missing] loaded nets without parasitics: [lrange $missing 0 9]"
}

# ===========================================================================
# Constraints
# ===========================================================================

set ::clock_tree_built 1
read_sdc $sdc

# The partition's own crossings, on the top's clock names. The top's SDC
# times the partition by its view, which has no path between these clocks,
# so the flat session takes the bounds of the partition's SDC here.
if {$flat} {
  foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
      # Lane FIFO pointers and words into core_clk, one core period
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks p${port}_rx_fclk_$lane] -to [get_clocks core_clk]
      # Read pointer back into the lane clock, one core period
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p${port}_rx_fclk_$lane]
      # No hold relation between unrelated clocks
      set_false_path -hold -from [get_clocks p${port}_rx_fclk_$lane] -to [get_clocks core_clk]
      # No hold relation between unrelated clocks
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p${port}_rx_fclk_$lane]
    }
    # Transmit FIFO words and write pointer into tx_clk, one core period
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p${port}_tx_clk]
    # Transmit FIFO read pointer back into core_clk, one core period
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks p${port}_tx_clk] -to [get_clocks core_clk]
    # No hold relation between unrelated clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p${port}_tx_clk]
    # No hold relation between unrelated clocks
    set_false_path -hold -from [get_clocks p${port}_tx_clk] -to [get_clocks core_clk]
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ===========================================================================
# Checks
# ===========================================================================

set passed 0
set failed 0

proc verdict {ok item figure limit} {
  global passed failed
  if {$ok} {
    incr passed
    set word PASS
  } else {
    incr failed
    set word FAIL
  }
  puts [format "%-4s  %-46s %22s   %s" $word $item $figure $limit]
}

# A figure without a limit of its own
proc note {item figure text} {
  puts [format "%-4s  %-46s %22s   %s" info $item $figure $text]
}

foreach check $checks {
  source [file dirname [info script]]/$check.tcl
}

puts ""
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
