# ==============================================================================
# lcor_tile.limits.toml : specification limits of the correlator tile
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000                      # twice the tile's estimate of 26,000

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 0.5                  # tile share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clock by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Retire rate with two events every cycle
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_retire_pct"
min    = 100

# ------------------------------------------------------------------------------
# Outline at RTL freeze: square, 56% utilization
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 5880                      # 76.68 um square
