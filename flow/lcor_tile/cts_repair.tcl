# =============================================================================
# cts_repair.tcl : branch balance, constraints on the tree, repair, figures
# =============================================================================

source flow/lcor_tile/setup.tcl

set_wire_rc -clock -layer $tile::clock_layer
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------

# The tree builder balances each branch in itself but not the branches
# against each other, so the early ones are delayed here.
balance_clock_branches clk clk [clock_branch_roots clk] slow $tile::clock_tolerance_ps \
  $tile::clock_pad_buffer $tile::clock_pad_ps 3

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# find only once they see the built tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)

estimate_parasitics -placement
report_clock_tree clk clk $tile::clock_limits

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
global_connect

check_constraints
check_supplies
check_legal_placement

estimate_parasitics -placement
report_stage "clock tree" $::env(REPORTS_DIR)/tile_4_cts.txt {scan_en 0}
report_clock_tree clk clk $tile::clock_limits
