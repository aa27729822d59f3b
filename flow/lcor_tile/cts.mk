# =============================================================================
# cts.mk : clock tree and timing repair settings of the tile
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# cts_setup.tcl builds the tree's top level and sets the tree builder's
# arguments. The stock repair after the tree is skipped, because the port
# budgets count from the built tree's mean arrival: cts_repair.tcl balances
# the branches and reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/cts_repair.tcl

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Hold is repaired at both corners with 15 ps in hand. Sign-off's extracted
# hold slack came out 3 ps below the flow's figure at global routing, and
# hold inside the tile reads 4 to 6 ps worse in flat timing at the top than
# alone. Setup keeps 10 ps for the extraction. Nearly every scan link needs
# a hold buffer at this margin.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 10
