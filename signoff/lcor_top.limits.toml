# ==============================================================================
# lcor_top.limits.toml : specification limits of the top level
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 38000                      # twice the top level's own estimate of 19,000

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.5                  # top share of the 3% per rail

[power]
macro_mw.fakeram7_128x64 = 3.0     # per code-table SRAM

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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
# Port budgets by interface
# ------------------------------------------------------------------------------

# event lanes
[[timing.port]]
name     = ["lane_valid*", "lane_data*"]
modes    = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name      = ["lane_ready*"]
modes     = ["func"]
output_ns = [0.0, 0.423]

# result stream
[[timing.port]]
name      = ["res_tvalid", "res_tdata*", "res_tlast"]
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name     = ["res_tready"]
modes    = ["func"]
input_ns = [0.0, 0.470]

# scan chains
[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# drive and load at every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Throughput of the sustained burst
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_burst_accept_pct"
min    = 100

[[goal]]
figure = "bench_burst_retire_pct"
min    = 100

# ------------------------------------------------------------------------------
# Outline at RTL freeze: 4 x 4 tiles, 12 um channels, control strip
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 138160                    # 346.68 x 398.52 um
