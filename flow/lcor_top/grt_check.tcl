# ==============================================================================
# grt_check.tcl : checks and figures after global routing
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lcor_top/clock_setup.tcl

check_constraints [top::untimed_scan_ends]

# Repair at global routing adds buffers without supply connections.
global_connect
check_supplies
check_legal_placement

estimate_parasitics -global_routing
report_stage "global route" $::env(REPORTS_DIR)/top_5_1_grt.txt {scan_en 0}
