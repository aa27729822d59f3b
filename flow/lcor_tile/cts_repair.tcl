# =============================================================================
# cts_repair.tcl : constraints on the built tree, repair and figures
# =============================================================================

source flow/lcor_tile/setup.tcl

# The port budgets count from the mean clock arrival, which the constraints
# find only once they see the built tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)

set_wire_rc -clock -layer $tile::clock_layer
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree figures before repair
# -----------------------------------------------------------------------------

report_clock_tree clk clk $tile::clock_limits

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

check_constraints
check_supplies
check_legal_placement

estimate_parasitics -placement
report_stage "clock tree" $::env(REPORTS_DIR)/tile_4_cts.txt {scan_en 0}
report_clock_tree clk clk $tile::clock_limits
