# ---------------------------------------------------------------------------
# pdn_eth_port.tcl
# Port partition taps and power grid
# ---------------------------------------------------------------------------

read_db $::env(BUILD)/3_scan.odb
source $::env(SCRIPTS)/kit.tcl

# ===========================================================================
# Taps
# ===========================================================================

# Taps every 25 um keep each cell within the kit's 30 um of a well tie. Rows
# stop 2 um short of the bank, which is its keep-out for standard cells.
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
# Standard cell grid
# ===========================================================================

# Rails on M1 and M2 under every row, M5 and M6 straps at 5.4 um. The M6
# straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===========================================================================
# Staging bank
# ===========================================================================

# The bank's supply runs on M4 and is tied up to the M5 straps above it
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

write_db $::env(BUILD)/4_pdn.odb
