# ---------------------------------------------------------------------------
# slew_trim.tcl
# Faster driver flavours for routed nets over slew
# ---------------------------------------------------------------------------

set build $::env(BUILD)
set phase $::env(SLEW_PHASE)
set from  $::env(ECO_FROM)
set to    $::env(ECO_TO)

# A flavour swap keeps the cell's footprint and wires, but a faster driver
# also gives the paths through it less hold slack, and a register swapped to
# SLVT needs more hold time. The swaps therefore come before the hold pass
# that lists its endpoints on them. On ipoib_bridge_final_8 the final stage
# made them after the hold ECO, and a scan input that the ECO had left at
# over 4 ps read -2.1 ps at FF behind its register's swap.
#   SLEW_PHASE=list   slow corner, extracted: drivers of nets over the limit
#   SLEW_PHASE=apply  the swaps on the database, with no extraction, since
#                     extraction drops the router's patches
read_db $build/$from.odb
set block [ord::get_db_block]

# ===========================================================================
# List
# ===========================================================================

proc faster_flavour {master} {
  regsub {_75t_(SL|L|R)$} [$master getName] "_75t_SL" other
  return [[ord::get_db] findMaster $other]
}

proc slew_violators {file} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  file delete $file
  return $pins
}

if {$phase eq "list"} {
  set ::env(CORNER) slow
  source $::env(SCRIPTS)/kit.tcl
  source $::env(SCRIPTS)/extract.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  extract_wires $platform $build/${to}_extracted.spef
  read_spef $build/${to}_extracted.spef

  # Sign-off holds 320 ps; the limit here lies 20 ps inside it for the
  # difference between the two extractions
  set_max_transition 300 [current_design]
  set violators [slew_violators $build/${to}_slew.rpt]

  set drivers {}
  foreach pin $violators {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} { lappend drivers [$load getInst] }
    }
  }

  set file [open $build/${to}_slew.txt w]
  set swapped 0
  foreach driver [lsort -unique $drivers] {
    set faster [faster_flavour [$driver getMaster]]
    if {$faster eq "NULL" || $faster eq [$driver getMaster]} continue
    $driver setDoNotTouch 0
    $driver swapMaster $faster
    puts $file [list [$driver getName] [$faster getName]]
    incr swapped
  }
  close $file
  sta::delays_invalid
  puts [format "slew_trim: %d load pins over 300 ps at the slow corner, %d drivers swapped, %d over after" \
          [llength $violators] $swapped [llength [slew_violators $build/${to}_slew.rpt]]]
  file delete $build/${to}_extracted.spef
  exit
}

# ===========================================================================
# Apply
# ===========================================================================

if {$phase ne "apply"} {
  error "slew_trim: unknown SLEW_PHASE $phase"
}
set stream [open $build/${to}_slew.txt]
set applied 0
foreach line [split [read $stream] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "slew_trim: unreadable line in ${to}_slew.txt: $line"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $cell
  $inst setDoNotTouch $held
  incr applied
}
close $stream
puts "slew_trim: $applied swaps applied"
write_db $build/$to.odb

# The wires are those of the database read, so its router report stands
# for the hold pass, which counts the violations left on the nets it routes
if {[file exists $build/${from}_drc.rpt]} {
  file copy -force $build/${from}_drc.rpt $build/${to}_drc.rpt
}
