# =============================================================================
# report_tile_cells.tcl : cell count of the synthesized tile
# =============================================================================

source flow/lcor_tile/setup.tcl

read_db $::env(TILE_ODB)

set census [cell_census]
puts "Synthesized lcor_tile"
puts [format_census $census]
puts [format "%-24s %10.1f um2" "scan swap adds" [scan_area_growth $tile::scan_twins]]
