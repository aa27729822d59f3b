# ==============================================================================
# place_check.tcl : fences off, scan chains, checks after global placement
# ==============================================================================

source flow/lcor_top/setup.tcl

top::remove_fences

# The chains follow the placement, so they are stitched once the flops have
# their places and before repair and detailed placement.
source flow/lcor_top/scan_chains.tcl

check_constraints [top::untimed_scan_ends]

# Timing-driven placement adds buffers without supply connections. Cells
# are not on their rows yet, so the grid is checked as at the floorplan.
global_connect
check_supplies -floorplanning
check_macros

estimate_parasitics -placement
report_stage "global placement" $::env(REPORTS_DIR)/top_3_3_place_gp.txt {scan_en 0}
