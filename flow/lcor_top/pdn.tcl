# ==============================================================================
# pdn.tcl : top power grid, rails to the M9 mesh
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strip and channels, with the mesh over the whole die
# ------------------------------------------------------------------------------

# The SRAM row draws about 6 mW an SRAM, so M7 and M8 are twice as dense
# as a tile row alone would need. M7 carries few signals (8% after global
# routing), and M8 none.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 5.4   -offset 0.3   -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4   -offset 2.0   -spacing 0.448 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6   -pitch 10.8  -offset 5.0   -spacing 1.6   -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6   -pitch 21.6  -offset 5.0   -spacing 1.6   -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between these pairs keep the DRC deck's cut spacing only at these pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# A tile's supply pins are its M6 straps, joined to the M7 straps above.
define_pdn_grid -name tiles -macro -cells lcor_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Code-table SRAMs
# ------------------------------------------------------------------------------

# Each SRAM draws most of the strip's current through its M4 supply pins,
# so it gets its own M5 and M6 straps, five and two times as dense as the
# strip's. The halo stops at the SRAM's north edge, because the row above it would
# otherwise have no rail vias over the SRAMs' whole width.
define_pdn_grid -name srams -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {1.0 1.0 1.0 0.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12  -pitch 1.08 -offset 0.3 -spacing 0.42
add_pdn_stripe -grid srams -layer M6 -width 0.288 -pitch 2.7  -offset 0.5 -spacing 0.96
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
