# ==============================================================================
# lcor_top.toml : sign-off configuration of the top level
# ==============================================================================

include = "signoff/lcor_top.limits.toml"
design  = "designs/lcor_top.json"

# Folder of the tile's hardened views, from the tile's own flow
[vars]
tile_views = "build/lcor_tile/views"

[files]
synth = "build/lcor_top/1_2_yosys.v"
odb   = "build/lcor_top/6_final.odb"
gds   = "build/lcor_top/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lcor_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lcor_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets that the specification leaves to the project
# ------------------------------------------------------------------------------

# scan chain ends in functional mode, at the shift mode's 40% of the period
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.376]

# functional ports while the chains shift, at the scan ports' share
[[timing.port]]
name     = ["lane_valid*", "lane_data*", "res_tready"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["lane_ready*", "res_tvalid", "res_tdata*", "res_tlast"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "lcor_tile"
lef  = "$tile_views/lcor_tile.lef"
gds  = "$tile_views/lcor_tile.gds"
lib  = { slow = "$tile_views/lcor_tile_slow.lib", typical = "$tile_views/lcor_tile_typical.lib", fast = "$tile_views/lcor_tile_fast.lib" }

# ------------------------------------------------------------------------------
# Scan and reset
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flops and stitches the chains, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin into the two-flop synchronizer lcor_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift every flop takes its scan input, so the reset pin reaches no register"
