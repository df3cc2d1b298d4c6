# ---------------------------------------------------------------------------
# pdn_ipoib_bridge.tcl
# Top level taps, grid and mesh
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/3_scan.odb
source $::env(SCRIPTS)/kit.tcl

# ===========================================================================
# Taps
# ===========================================================================

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# ===========================================================================
# Supply nets
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Standard cell grid and mesh
# ===========================================================================

# Rails and M5/M6 straps as in the partition, M7 straps across everything,
# partitions included, and an M8/M9 mesh whose M9 straps carry the bumps.
# Same-net M8 and M9 straps lie 50 um apart, centred at 24.2 um (VSS) and
# 49.2 um (VDD) from the die origin plus multiples of 50. The bump sources in
# the sign-off configuration sit on these M9 centres.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 22.04
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 22.04
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Partitions
# ===========================================================================

# Each partition's M6 straps are its supply pins, joined from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells eth_port \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ===========================================================================
# SRAMs
# ===========================================================================

# SRAM supply runs on M4, tied up to the M5 straps above
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $::env(BUILD)/4_pdn.odb
