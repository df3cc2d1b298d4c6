# ---------------------------------------------------------------------------
# kit_corners.tcl
# ASAP7 Liberty at the slow and fast corners
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(LEVEL)

set sram_masters(eth_port)     {fakeram7_256x256}
set sram_masters(ipoib_bridge) {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}

# The kit's Liberty has output pins with timing groups, which STA ignores
suppress_message STA 1212

# The SRAMs have one typical view, read into both corners under one name
suppress_message STA 1140

# ===========================================================================
# Corners
# ===========================================================================

# Stages from the clock tree on start from a database, so only timing views
# are read. Hold is repaired at both corners in one session.
define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach master $sram_masters($level) {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  if {$level eq "ipoib_bridge"} {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/eth_port_$corner.lib
  }
}
