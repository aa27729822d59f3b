# =============================================================================
# cts_setup.tcl : clock wire model before the tree
# =============================================================================

source flow/lcor_tile/setup.tcl

# The tree builder sizes its buffers against the clock wire model.
set_wire_rc -clock -layer $tile::clock_layer
