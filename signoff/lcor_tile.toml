# ==============================================================================
# lcor_tile.toml : sign-off configuration of the correlator tile
# ==============================================================================

include = "signoff/lcor_tile.limits.toml"
design  = "designs/lcor_tile.json"

# The flow's synthesized netlist, before scan, and its final database and
# GDS, which the flow streams with the platform's layer map
[files]
synth = "build/lcor_tile/1_2_yosys.v"
odb   = "build/lcor_tile/6_final.odb"
gds   = "build/lcor_tile/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lcor_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lcor_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# 60% of the period outside the tile in both directions, the top's share
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The RTL declares the scan ports, ties scan_out low and leaves scan_in
# unread. The flow swaps every flop for its scan twin after the floorplan and
# stitches the two chains to these ports after global placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and both chains are built in the layout, after synthesis"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The sustained burst, two events every cycle, gives the tile's activity.
[power]
workload = "test=workload"
