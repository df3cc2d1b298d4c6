# ---------------------------------------------------------------------------
# scan_swap.tcl
# Scan flop swap and chains by clock domain
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/2_floorplan.odb
source $::env(SCRIPTS)/kit.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Chains of each clock, in scan port bits
set chains(eth_port) {
  rx_fclk_0 0
  rx_fclk_1 1
  rx_fclk_2 2
  rx_fclk_3 3
  tx_clk    4
  core_clk  {5 6 7}
}
set chains(ipoib_bridge) {
  pclk     32
  core_clk {33 34 35}
}

# ===========================================================================
# Clock domain of every flop
# ===========================================================================

# Follows a clock net back through buffers, inverters and clock gates to the
# input port that drives it
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set source ""
    foreach pin {A CLK} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [$input getNet]; break }
    }
    if {$source eq ""} { return "" }
    set net $source
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF*HQN* $master]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} { error "scan: no clock port found for [$inst getName]" }
  dict lappend flops $port [$inst getName]
}

# ===========================================================================
# Swap
# ===========================================================================

set scan_en   [[$block findBTerm scan_en] getNet]
set mux_cell  [$db findMaster AO22x1_ASAP7_75t_L]
set inv_cell  [$db findMaster INVx2_ASAP7_75t_L]
set scan_en_n [odb::dbNet_create $block scan_en_n]
set inverter  [odb::dbInst_create $block $inv_cell scan_en_inverter]
[$inverter findITerm A] connect $scan_en
[$inverter findITerm Y] connect $scan_en_n

# Plain flops become SDFH of the same drive. No ASAP7 scan flop has an
# asynchronous reset, so flops with one keep their cell and take the scan
# data through an AO22 select ahead of D.
set swapped 0
set selected 0
dict for {port names} $flops {
  foreach name $names {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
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
}

# ===========================================================================
# Stitch
# ===========================================================================

# The scan data pin of a flop: SI on an SDFH, B1 of the select otherwise
proc scan_input {block name} {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  return [[$block findInst ${name}_scan_select] findITerm B1]
}

# Every flop needs a QN net to pass the chain on
proc scan_output {block name} {
  set iterm [[$block findInst $name] findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_scan_out]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Chains in name order, with synchronizer stages first, so the stages of one
# synchronizer follow each other and no chain ends on a first stage.
set chain_count 0
dict for {port bits} $chains($::env(LEVEL)) {
  if {![dict exists $flops $port]} { error "scan: no flops on $port" }
  set names [lsort -dictionary [dict get $flops $port]]
  # Database names keep the escape before each bracket
  set stages [lsearch -all -inline -regexp $names {\.stage\\?\[}]
  set others [lsearch -all -inline -not -regexp $names {\.stage\\?\[}]
  set names [concat $stages $others]

  set length [expr {int(ceil([llength $names] / double([llength $bits])))}]
  foreach bit $bits {
    set members [lrange $names 0 [expr {$length - 1}]]
    set names [lrange $names $length end]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    foreach name $members {
      [scan_input $block $name] connect $net
      set net [scan_output $block $name]
    }

    # The RTL ties scan_out low; the tie and its buffer go, and the port
    # takes the last flop's output
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal]} { odb::dbInst_destroy $driver }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net
    puts [format "scan: chain %2d on %-10s %5d flops" $bit $port [llength $members]]
    incr chain_count
  }
}

# Ties left without loads by the removed scan_out drivers
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

puts "scan: $swapped flops swapped to SDFH, $selected asynchronous flops behind a select, $chain_count chains"

source $::env(SCRIPTS)/scan_gates.tcl

write_db $::env(BUILD)/3_scan.odb
