# ==============================================================================
# lcor_tile.toml : sign-off configuration of the correlator tile
# ==============================================================================

include = "signoff/lcor_tile.limits.toml"
design  = "designs/lcor_tile.json"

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
