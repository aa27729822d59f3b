# =============================================================================
# place_global.tcl : checks and figures after global placement
# =============================================================================

source flow/lcor_tile/setup.tcl

check_constraints [open_scan_inputs $tile::scan_pattern SI]

# Timing-driven placement adds buffers without supply connections. Cells
# are not on their rows yet, so the grid is checked as at the floorplan.
global_connect
check_supplies -floorplanning
check_macros

estimate_parasitics -placement
report_stage "global placement" $::env(REPORTS_DIR)/tile_3_3_place_gp.txt {scan_en 0}
