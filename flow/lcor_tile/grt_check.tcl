# =============================================================================
# grt_check.tcl : checks and figures after global routing
# =============================================================================

source flow/lcor_tile/setup.tcl

check_constraints

# Repair at global routing adds buffers without supply connections.
global_connect
check_supplies
check_legal_placement

estimate_parasitics -global_routing
report_stage "global route" $::env(REPORTS_DIR)/tile_5_1_grt.txt {scan_en 0}
report_clock_tree clk clk $tile::clock_limits
