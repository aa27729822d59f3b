# ==============================================================================
# cts.mk : clock tree and timing repair settings of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# clock_tree.tcl builds the trunk and the H-tree to the tiles and sets the
# tree builder's arguments for the strip's branches. The stock repair after
# the tree is skipped, because the port budgets count from the built tree's
# mean arrival: clock_repair.tcl delays the strip branch to the tiles and
# reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/clock_repair.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold is repaired at both corners with 15 ps in hand, and setup keeps 10 ps
# for the difference to sign-off's extraction. On the first routed top,
# sign-off read hold on the scan inputs up to 21 ps worse than the flow, most
# of it in the wire of a wide clock leaf at FF.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 10
