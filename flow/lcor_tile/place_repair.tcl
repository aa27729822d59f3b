# =============================================================================
# place_repair.tcl : checks and figures after repair at placement
# =============================================================================

source flow/lcor_tile/setup.tcl

check_constraints [open_scan_inputs $tile::scan_pattern SI]

# Repair and timing-driven placement add buffers without supply connections.
global_connect
check_supplies
check_macros
check_legal_placement

estimate_parasitics -placement
report_stage "timing repair at placement" $::env(REPORTS_DIR)/tile_3_6_place_repair_timing.txt {scan_en 0}
