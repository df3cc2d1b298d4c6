# ---------------------------------------------------------------------------
# scan_shift_fault.tcl
# Partition copy with one scan chain link cut
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)

set block [ord::get_db_block]

# The scan data pin that a net feeds, directly or through repair buffers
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

# ===========================================================================
# Cut
# ===========================================================================

# The link into the 100th flop of chain 3 is opened
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set position 1} {$position <= 100} {incr position} {
  set pin [next_scan_pin $net]
  if {$pin eq ""} { error "scan shift fault: chain 3 ends before flop $position" }
  set flop [$pin getInst]
  if {[[$pin getMTerm] getName] eq "B1"} {
    set flop [$block findInst [string range [$flop getName] 0 end-12]]
  }
  set net [[$flop findITerm QN] getNet]
}
$pin disconnect
puts "scan shift fault: scan data pin of [$flop getName] opened, flop 100 of chain 3"

write_db $::env(OUTPUT)
