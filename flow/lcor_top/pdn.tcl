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

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 5.4   -offset 0.3   -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8  -offset 2.0   -spacing 0.448 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6   -pitch 21.6  -offset 5.0   -spacing 1.6   -extend_to_boundary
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

# The SRAM's supply pins are M4 straps under the strip's M5 straps.
define_pdn_grid -name srams -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
