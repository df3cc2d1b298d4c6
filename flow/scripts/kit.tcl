# ---------------------------------------------------------------------------
# kit.tcl
# Reads the ASAP7 views for one level and corner
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(LEVEL)
set vt_tags  {L R SL}

set sram_masters(eth_port)     {fakeram7_256x256}
set sram_masters(ipoib_bridge) {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}

# ===========================================================================
# Physical views
# ===========================================================================

# A stage that starts from a database has these already
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $sram_masters($level) {
    read_lef $platform/lef/$master.lef
  }
  if {$level eq "ipoib_bridge"} {
    read_lef $::env(PARTITION_VIEWS)/eth_port.lef
  }
}

# ===========================================================================
# Timing views
# ===========================================================================

# Stages time at the slow corner. The partition's views are written one
# corner a session, and the SRAMs have a typical view only.
set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# The kit's Liberty has output pins with timing groups, which STA ignores
suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}

foreach master $sram_masters($level) {
  read_liberty $platform/lib/NLDM/$master.lib
}

if {$level eq "ipoib_bridge"} {
  read_liberty $::env(PARTITION_VIEWS)/eth_port_$corner.lib
}
