# ==============================================================================
# grt_setup.tcl : design repair limits at global routing
# ==============================================================================

# As in the tile, repair at global routing holds every slew to 180 ps with
# 10% in hand, because the global routes underestimate the resistance of
# long ASAP7 wires, which then miss the Liberty limit of 320 ps at FF once
# extracted.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN)  10
set_max_transition 180 [current_design]
