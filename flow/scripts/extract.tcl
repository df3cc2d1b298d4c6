# ---------------------------------------------------------------------------
# extract.tcl
# Wire extraction with the kit's via resistances
# ---------------------------------------------------------------------------

# The tech LEF gives the cut layers no resistance, so the extractor would
# draw every via as a short. The kit's RC settings hold them in kohm, and
# they go onto the cut layers in ohms before the rules are read.
proc extract_wires {platform spef} {
  set stream [open $platform/setRC.tcl]
  set text [read $stream]
  close $stream
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL"} { error "extract: no cut layer $via in the tech" }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  if {$count == 0} { error "extract: no via resistance in $platform/setRC.tcl" }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
