# ==============================================================================
# route.mk : routing and final settings of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_check.tcl

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The global router's range reaches M8 with no capacity there (see
# fastroute.tcl), so the detailed router is held to M7. It takes its layers
# only from set_routing_layers, in route_setup.tcl, and refuses its own layer
# arguments (DRT-0509), so its arguments name none.
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW_DIR)/route_setup.tcl
export DETAILED_ROUTE_ARGS   = -verbose 1 -drc_report_iter_step 5
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_check.tcl

# ------------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------------

# Round 1 of the ECO (eco.tcl) routes with no net held ("full"): the router
# keeps every other net's wiring as that net's own, with its guides, and
# may rip it up where its rules are broken. "held" lends that wiring to the
# router as fixed shapes instead, which it does not judge by its line-end
# and corner rules (runs top-eco-2 and top-route-5). Later rounds hold.
export TOP_ECO_ROUTE = full

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

# The tiles are merged from their own GDS. The SRAMs have no layout in the
# kit and stay empty cells.
export ADDITIONAL_GDS       = $(TOP_TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_setup.tcl
