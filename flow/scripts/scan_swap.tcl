# ---------------------------------------------------------------------------
# scan_swap.tcl
# Scan flop swap and shift reset bypass
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/2_floorplan.odb
source $::env(SCRIPTS)/kit.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en   [[$block findBTerm scan_en] getNet]
set mux_cell  [$db findMaster AO22x1_ASAP7_75t_L]
set inv_cell  [$db findMaster INVx2_ASAP7_75t_L]
set or_cell   [$db findMaster OR2x2_ASAP7_75t_L]
set scan_en_n [odb::dbNet_create $block scan_en_n]
set inverter  [odb::dbInst_create $block $inv_cell scan_en_inverter]
[$inverter findITerm A] connect $scan_en
[$inverter findITerm Y] connect $scan_en_n

# ===========================================================================
# Swap
# ===========================================================================

# Plain flops become SDFH of the same drive. No ASAP7 scan flop has an
# asynchronous reset, so flops with one keep their cell and take the scan
# data through an AO22 select ahead of D. Scan data pins stay open until the
# chains are stitched after global placement.
set swapped  0
set selected 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF*HQN* $master]} continue
  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]

  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D]   connect $data
    if {$output ne "NULL"} { [$inst findITerm QN] connect $output }
    [$inst findITerm SE]  connect $scan_en
    incr swapped
  } else {
    set select [odb::dbInst_create $block $mux_cell ${name}_scan_select]
    set selected_data [odb::dbNet_create $block ${name}_scan_data]
    [$inst findITerm D] disconnect
    [$select findITerm A1] connect $data
    [$select findITerm A2] connect $scan_en_n
    [$select findITerm B2] connect $scan_en
    [$select findITerm Y]  connect $selected_data
    [$inst findITerm D]    connect $selected_data
    incr selected
  }
}

# ===========================================================================
# Reset bypass
# ===========================================================================

# True for a net that an input port drives, directly or through buffers
proc from_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$source eq "" || $source eq "NULL"} { return 0 }
    set net $source
  }
  return 0
}

# A reset that a synchronizer releases is itself a flop on a chain, so it
# would clear its own flops as ones and zeros pass through it. While scan_en
# is high, every asynchronous set or reset that is neither a port nor a tie
# is held inactive by an OR with scan_en. Reset ports are held inactive by
# the tester during shift.
set controls [dict create]
foreach inst [$block getInsts] {
  foreach pin {RESETN SETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend controls [[$iterm getNet] getName] $iterm
  }
}

set bypassed 0
set bypassed_pins 0
dict for {name iterms} $controls {
  set net [$block findNet $name]
  if {[from_port $net]} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {$tied} continue

  set bypass [odb::dbInst_create $block $or_cell scan_reset_bypass_$bypassed]
  set released [odb::dbNet_create $block scan_reset_released_$bypassed]
  [$bypass findITerm A] connect $net
  [$bypass findITerm B] connect $scan_en
  [$bypass findITerm Y] connect $released
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $released
    incr bypassed_pins
  }
  incr bypassed
}

puts "scan: $swapped flops swapped to SDFH, $selected asynchronous flops behind a select"
puts "scan: $bypassed reset nets bypassed while shifting, $bypassed_pins set and reset pins"

source $::env(SCRIPTS)/scan_gates.tcl

write_db $::env(BUILD)/3_scan.odb
