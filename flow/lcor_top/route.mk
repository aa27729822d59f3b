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

# Round 1 of the ECO (eco.tcl) can route with no net held ("full"): the
# router keeps every other net's wiring as that net's own, with its guides,
# and may rip it up where its rules are broken. On the routed top of run
# top-route-6 it stopped in its third pass with DRT-1231 (a pin without
# access point, on a net that the repair had not changed), so the flow
# keeps "held", which lends that wiring to the router as fixed shapes and
# ends, with the markers of runs top-eco-2 and top-route-5 left. Later
# rounds hold in both.
export TOP_ECO_ROUTE = held

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

# The tiles are merged from their own GDS. The SRAMs have no layout in the
# kit and stay empty cells.
export ADDITIONAL_GDS       = $(TOP_TILE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_setup.tcl
