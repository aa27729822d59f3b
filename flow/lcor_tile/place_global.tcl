# =============================================================================
# place_global.tcl : scan chains, checks and figures after global placement
# =============================================================================

source flow/lcor_tile/setup.tcl

# The chains follow the placement, so they are stitched once the flops have
# their places and before repair and detailed placement.
source flow/lcor_tile/scan_chains.tcl

check_constraints

# Timing-driven placement adds buffers without supply connections. Cells
# are not on their rows yet, so the grid is checked as at the floorplan.
global_connect
check_supplies -floorplanning
check_macros

estimate_parasitics -placement
report_stage "global placement" $::env(REPORTS_DIR)/tile_3_3_place_gp.txt {scan_en 0}
