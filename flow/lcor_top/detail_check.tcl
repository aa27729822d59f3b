# ==============================================================================
# detail_check.tcl : checks and figures after detailed placement
# ==============================================================================

source flow/lcor_top/setup.tcl

check_constraints [top::untimed_scan_ends]

# Repair and legalization add buffers without supply connections.
global_connect
check_supplies
check_macros
check_legal_placement

estimate_parasitics -placement
report_stage "detailed placement" $::env(REPORTS_DIR)/top_3_5_place_dp.txt {scan_en 0}
