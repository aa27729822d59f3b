# =============================================================================
# route.mk : routing settings of the tile
# =============================================================================

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# The stock adjustment of 0.25 on M2 to M6 and repair at global routing.
# grt_setup.tcl sets the repair's limits, and grt_check.tcl checks the
# result and reports its figures.
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW_DIR)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/grt_check.tcl

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

export POST_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/route_check.tcl
