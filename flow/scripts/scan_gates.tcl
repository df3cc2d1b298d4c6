# ---------------------------------------------------------------------------
# scan_gates.tcl
# Clock gate test enables onto scan_en
# ---------------------------------------------------------------------------

set gate_block   [ord::get_db_block]
set gate_scan_en [$gate_block findBTerm scan_en]
if {$gate_scan_en eq "NULL"} { error "scan gates: no scan_en port" }
set gate_enable_net [$gate_scan_en getNet]
if {$gate_enable_net eq "NULL"} {
  set gate_enable_net [odb::dbNet_create $gate_block scan_en]
  $gate_scan_en connect $gate_enable_net
}

# ===========================================================================
# Rewire
# ===========================================================================

# Synthesis ties SE low. A gate whose SE is on a tie, on a net with no
# driver or on nothing moves to scan_en. Any other driver is logic that scan
# must not override.
set gate_count  0
set gate_moved  0
set gate_ties   [dict create]
foreach inst [$gate_block getInsts] {
  if {![string match ICG*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  incr gate_count
  set test_pin [$inst findITerm SE]
  set old_net  [$test_pin getNet]
  if {$old_net eq $gate_enable_net} continue

  if {$old_net ne "NULL"} {
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {[llength [$old_net getBTerms]] > 0} {
      error "scan gates: SE of [$inst getName] is on port net [$old_net getName]"
    }
    if {$driver ne "" && ![string match TIELO* [$driver getName]]} {
      error "scan gates: SE of [$inst getName] is driven by [$driver getName] on [$old_net getName]"
    }
    dict set gate_ties [$old_net getName] $old_net
    $test_pin disconnect
  }
  $test_pin connect $gate_enable_net
  incr gate_moved
}

# Ties and nets left without a load
dict for {name net} $gate_ties {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads > 0} continue
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# ===========================================================================
# Check
# ===========================================================================

# Every cell with a gated clock output and a test pin, whatever its name,
# must take scan_en there, or its flops would hold still during shift
set gate_missed {}
set gate_checked 0
foreach inst [$gate_block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
  incr gate_checked
  if {[[$inst findITerm SE] getNet] ne $gate_enable_net} {
    lappend gate_missed [$inst getName]
  }
}
if {[llength $gate_missed] > 0} {
  error "scan gates: SE not on scan_en at [llength $gate_missed] gates: [lrange $gate_missed 0 9]"
}
if {$gate_checked != $gate_count} {
  error "scan gates: $gate_checked gate cells found, $gate_count matched by name"
}

puts "scan gates: $gate_count clock gates, $gate_moved moved from a tie to scan_en"
