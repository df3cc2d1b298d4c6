# ---------------------------------------------------------------------------
# scan_chain_fault.tcl
# Stitched partition copy with three broken chains
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/5_stitch.odb

set block [ord::get_db_block]

# The scan data pin that a net feeds, directly or through buffers
proc next_scan_pin {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set buffered "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { return $iterm }
      if {$pin eq "B1" && [string match *_scan_select [$inst getName]]} { return $iterm }
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} { set buffered [[$inst findITerm Y] getNet] }
    }
    set net $buffered
  }
  return ""
}

proc pin_flop {block pin} {
  set inst [$pin getInst]
  if {[[$pin getMTerm] getName] eq "B1"} {
    return [$block findInst [string range [$inst getName] 0 end-12]]
  }
  return $inst
}

proc output_net {block pin} {
  return [[[pin_flop $block $pin] findITerm QN] getNet]
}

# Scan data pins of a chain in shift order
proc chain_pins {block bit} {
  set pins {}
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  while {[set pin [next_scan_pin $net]] ne ""} {
    lappend pins $pin
    set net [output_net $block $pin]
  }
  return $pins
}

foreach bit {0 1 2 5} {
  set pins($bit) [chain_pins $block $bit]
}

# ===========================================================================
# Chain 1 cut
# ===========================================================================

[lindex $pins(1) 99] disconnect

# ===========================================================================
# Chains 0 and 5 swap a flop
# ===========================================================================

# The 50th flop of the rx_fclk_0 chain and of the first core_clk chain trade
# places, so each chain holds one flop of the other clock
set rx_in    [lindex $pins(0) 50]
set core_in  [lindex $pins(5) 50]
set rx_next  [lindex $pins(0) 51]
set core_next [lindex $pins(5) 51]
set rx_feed   [$rx_in getNet]
set core_feed [$core_in getNet]
set rx_out    [output_net $block $rx_in]
set core_out  [output_net $block $core_in]
foreach pin [list $rx_in $core_in $rx_next $core_next] { $pin disconnect }
$rx_in     connect $core_feed
$core_in   connect $rx_feed
$rx_next   connect $core_out
$core_next connect $rx_out

# ===========================================================================
# Chain 2 ends on a first stage
# ===========================================================================

# The first synchronizer stage in chain 2 leaves its place and is appended
# after the last flop, ahead of the scan_out buffer
set index [lsearch -regexp [lmap pin [lrange $pins(2) 0 end-2] {[pin_flop $block $pin] getName}] {\.stage\\?\[0\\?\]}]
if {$index < 0} { error "scan chain fault: chain 2 holds no first stage" }
set stage_in  [lindex $pins(2) $index]
set stage_out [output_net $block $stage_in]
set follower  [lindex $pins(2) [expr {$index + 1}]]
set feed      [$stage_in getNet]
set last_out  [output_net $block [lindex $pins(2) end]]

set port_buffer ""
foreach iterm [$last_out getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} continue
  foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
    if {[$bterm getName] eq "scan_out\[2\]"} { set port_buffer $iterm }
  }
}
if {$port_buffer eq ""} { error "scan chain fault: no buffer ahead of scan_out\[2\]" }

$stage_in disconnect
$follower disconnect
$follower connect $feed
$stage_in connect $last_out
$port_buffer disconnect
$port_buffer connect $stage_out
puts "scan chain fault: chain 2 now ends on [[pin_flop $block $stage_in] getName]"

write_db $::env(BUILD)/scan_chain_fault.odb
