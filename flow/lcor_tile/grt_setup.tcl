# =============================================================================
# grt_setup.tcl : design repair limits at global routing
# =============================================================================

# Repair at global routing holds every slew to 180 ps, with 10% in hand, well
# inside the Liberty limit of 320 ps. The global routes underestimate the
# resistance of ASAP7's wires: a buffered net of 68 loads over 32 um, which
# they put at 187 ps, reached 320.5 ps at its far pins at the fast corner
# after extraction. A fanout limit of 32 mended that net too, but its weak
# buffers on the drain paths took 19 ps of setup slack.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN)  10
set_max_transition 180 [current_design]
