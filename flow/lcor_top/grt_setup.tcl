# ==============================================================================
# grt_setup.tcl : layer assignment and repair limits at global routing
# ==============================================================================

# Layer assignment weighs wire resistance, so that long nets leave M2 and
# M3. Without it the strip-to-tile buses ran up to 100 um on M2, and the
# routed top read up to 46 ps less setup slack and 410 ps of slew, against
# 320, where global routing had seen neither.
set ::env(ENABLE_RESISTANCE_AWARE) 1

# Global routing's parasitics take the layer values of layer_rc.tcl, set
# from the extraction of the routed top: capacitance 1.12 and resistance
# 0.91 times the platform's. With them the estimate of run top-route-3's
# global routes read -8.4 ps of setup slack at SS, where sign-off read
# -10.8 ps on the routed layout and the platform's values +21.4 ps.
source flow/lcor_top/layer_rc.tcl

# Slews are held to 180 ps after the clock tree. The extracted capacitance
# of a net runs up to 1.64 times the platform's estimate on 1% of the nets
# of 10 fF or more (1.46 times the scaled one), mostly buses that run side
# by side in the strip; a slew that global routing read as 206 ps was 380.5
# ps when extracted (run top-route-3). Repair at global routing therefore
# keeps 35% of the slew and capacitance limits in hand, and setup keeps
# 20 ps.
set ::env(SLEW_MARGIN)        35
set ::env(CAP_MARGIN)         35
set ::env(SETUP_SLACK_MARGIN) 20
