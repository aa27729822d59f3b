# ==============================================================================
# route_setup.tcl : detailed routing layers of the top
# ==============================================================================

# The global router's range reaches M8 with no capacity there, so the
# detailed router is held to M7 here, as it takes its layers only from
# set_routing_layers (DRT-0509 on its own layer arguments).
set_routing_layers -signal M2-M7 -clock M4-M7
