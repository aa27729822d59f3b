# =============================================================================
# grt_setup.tcl : design repair margins at global routing
# =============================================================================

# Repair at global routing keeps slews and loads 10% inside the Liberty
# limits. Without the margin, a net that the flow's estimate put at the slew
# limit came out 0.5 ps over it at the fast corner after extraction.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN)  10
