# ---------------------------------------------------------------------------
# measure_slvt_fault.tcl
# Database copy with half the LVT and RVT cells in SLVT
# ---------------------------------------------------------------------------

# Every second LVT or RVT cell takes its SLVT twin, which puts the share of
# SLVT well above the specification's limit. Held lane cells stay as they are.
read_db $::env(DATABASE)

set db      [ord::get_db]
set swapped 0
set turn    0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  if {[incr turn] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
if {$swapped == 0} {
  error "measure_slvt_fault: no cell swapped in $::env(DATABASE)"
}
puts "measure_slvt_fault: $swapped cells swapped to SLVT"

write_db $::env(OUTPUT)
