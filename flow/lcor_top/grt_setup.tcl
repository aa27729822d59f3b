# ==============================================================================
# grt_setup.tcl : layer assignment and repair limits at global routing
# ==============================================================================

# Layer assignment weighs wire resistance, so that long nets leave M2 and
# M3. Without it the strip-to-tile buses ran up to 100 um on M2, and the
# routed top read up to 46 ps less setup slack and 410 ps of slew, against
# 320, where global routing had seen neither.
set ::env(ENABLE_RESISTANCE_AWARE) 1

# Slews are held to 180 ps after the clock tree. Repair at global routing
# keeps a quarter of the Liberty limits in hand for the routed wires, and
# setup keeps 20 ps.
set ::env(SLEW_MARGIN)        25
set ::env(CAP_MARGIN)         10
set ::env(SETUP_SLACK_MARGIN) 20
