# ==============================================================================
# fastroute.tcl : global routing layers of the top
# ==============================================================================

# Signals use M2 to M7. M8 stands in the range with no capacity, because the
# global router takes the top layer of its range as unreachable wherever the
# layer below it is obstructed. The tiles obstruct M6 in full, so with M7 on
# top it blocks M7 over every tile, and the tile buses crowd into the
# channels (12,544 overflows on M5 against none). The detailed router must be
# held to M7 by its own -top_routing_layer.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

set_routing_layers -signal M2-M8 -clock M4-M8
