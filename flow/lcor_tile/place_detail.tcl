# =============================================================================
# place_detail.tcl : checks and figures after detailed placement
# =============================================================================

source flow/lcor_tile/setup.tcl

check_constraints

# Repair and timing-driven placement add buffers without supply connections.
global_connect
check_supplies
check_macros
check_legal_placement

estimate_parasitics -placement
report_stage "detailed placement" $::env(REPORTS_DIR)/tile_3_5_place_dp.txt {scan_en 0}
