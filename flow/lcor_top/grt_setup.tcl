# ==============================================================================
# grt_setup.tcl : design repair limits at global routing
# ==============================================================================

# Slews are held to 180 ps after the clock tree. Repair at global routing
# keeps the flow's margins against the Liberty limits, so that it only
# mends what the global routes show beyond them.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN)  10
