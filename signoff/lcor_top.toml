# ==============================================================================
# lcor_top.toml : sign-off configuration of the top level
# ==============================================================================

include  = "signoff/lcor_top.limits.toml"
design   = "designs/lcor_top.json"

# The top's GDS holds 16 tiles, about 435,000 cells, so every tool gets
# three times its time-out.
patience = 3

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

# scan chain ends in functional mode. scan_in is given the lanes' 40% of the
# period. scan_out is read by the test controller only while the chains
# shift, so in func mode it is given 20%: the tile chains end there, and the
# tiles' timing views have no arc to their scan_out, so that path is timed
# only in the flat run.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.188]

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
# Power
# ------------------------------------------------------------------------------

# The sustained burst gives the activity. The SoC's grid lands on every
# other M9 strap of each rail, 43.2 um apart, in rows 43.2 um apart from
# y = 12.96 um, the first of them over the SRAM row: 72 pads a rail, each
# over 12.8 um of its strap. The lists are written by scripts/feed_points.py.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 10.36, 6.56], ["M9", 10.36, 9.76], ["M9", 10.36, 12.96], ["M9", 10.36, 16.16], ["M9", 10.36, 19.36], ["M9", 53.56, 6.56], ["M9", 53.56, 9.76], ["M9", 53.56, 12.96], ["M9", 53.56, 16.16], ["M9", 53.56, 19.36], ["M9", 96.76, 6.56], ["M9", 96.76, 9.76], ["M9", 96.76, 12.96], ["M9", 96.76, 16.16], ["M9", 96.76, 19.36], ["M9", 139.96, 6.56], ["M9", 139.96, 9.76], ["M9", 139.96, 12.96], ["M9", 139.96, 16.16], ["M9", 139.96, 19.36], ["M9", 183.16, 6.56], ["M9", 183.16, 9.76], ["M9", 183.16, 12.96], ["M9", 183.16, 16.16], ["M9", 183.16, 19.36], ["M9", 226.36, 6.56], ["M9", 226.36, 9.76], ["M9", 226.36, 12.96], ["M9", 226.36, 16.16], ["M9", 226.36, 19.36], ["M9", 269.56, 6.56], ["M9", 269.56, 9.76], ["M9", 269.56, 12.96], ["M9", 269.56, 16.16], ["M9", 269.56, 19.36], ["M9", 312.76, 6.56], ["M9", 312.76, 9.76], ["M9", 312.76, 12.96], ["M9", 312.76, 16.16], ["M9", 312.76, 19.36],
    ["M9", 10.36, 49.76], ["M9", 10.36, 52.96], ["M9", 10.36, 56.16], ["M9", 10.36, 59.36], ["M9", 10.36, 62.56], ["M9", 53.56, 49.76], ["M9", 53.56, 52.96], ["M9", 53.56, 56.16], ["M9", 53.56, 59.36], ["M9", 53.56, 62.56], ["M9", 96.76, 49.76], ["M9", 96.76, 52.96], ["M9", 96.76, 56.16], ["M9", 96.76, 59.36], ["M9", 96.76, 62.56], ["M9", 139.96, 49.76], ["M9", 139.96, 52.96], ["M9", 139.96, 56.16], ["M9", 139.96, 59.36], ["M9", 139.96, 62.56], ["M9", 183.16, 49.76], ["M9", 183.16, 52.96], ["M9", 183.16, 56.16], ["M9", 183.16, 59.36], ["M9", 183.16, 62.56], ["M9", 226.36, 49.76], ["M9", 226.36, 52.96], ["M9", 226.36, 56.16], ["M9", 226.36, 59.36], ["M9", 226.36, 62.56], ["M9", 269.56, 49.76], ["M9", 269.56, 52.96], ["M9", 269.56, 56.16], ["M9", 269.56, 59.36], ["M9", 269.56, 62.56], ["M9", 312.76, 49.76], ["M9", 312.76, 52.96], ["M9", 312.76, 56.16], ["M9", 312.76, 59.36], ["M9", 312.76, 62.56],
    ["M9", 10.36, 92.96], ["M9", 10.36, 96.16], ["M9", 10.36, 99.36], ["M9", 10.36, 102.56], ["M9", 10.36, 105.76], ["M9", 53.56, 92.96], ["M9", 53.56, 96.16], ["M9", 53.56, 99.36], ["M9", 53.56, 102.56], ["M9", 53.56, 105.76], ["M9", 96.76, 92.96], ["M9", 96.76, 96.16], ["M9", 96.76, 99.36], ["M9", 96.76, 102.56], ["M9", 96.76, 105.76], ["M9", 139.96, 92.96], ["M9", 139.96, 96.16], ["M9", 139.96, 99.36], ["M9", 139.96, 102.56], ["M9", 139.96, 105.76], ["M9", 183.16, 92.96], ["M9", 183.16, 96.16], ["M9", 183.16, 99.36], ["M9", 183.16, 102.56], ["M9", 183.16, 105.76], ["M9", 226.36, 92.96], ["M9", 226.36, 96.16], ["M9", 226.36, 99.36], ["M9", 226.36, 102.56], ["M9", 226.36, 105.76], ["M9", 269.56, 92.96], ["M9", 269.56, 96.16], ["M9", 269.56, 99.36], ["M9", 269.56, 102.56], ["M9", 269.56, 105.76], ["M9", 312.76, 92.96], ["M9", 312.76, 96.16], ["M9", 312.76, 99.36], ["M9", 312.76, 102.56], ["M9", 312.76, 105.76],
    ["M9", 10.36, 136.16], ["M9", 10.36, 139.36], ["M9", 10.36, 142.56], ["M9", 10.36, 145.76], ["M9", 10.36, 148.96], ["M9", 53.56, 136.16], ["M9", 53.56, 139.36], ["M9", 53.56, 142.56], ["M9", 53.56, 145.76], ["M9", 53.56, 148.96], ["M9", 96.76, 136.16], ["M9", 96.76, 139.36], ["M9", 96.76, 142.56], ["M9", 96.76, 145.76], ["M9", 96.76, 148.96], ["M9", 139.96, 136.16], ["M9", 139.96, 139.36], ["M9", 139.96, 142.56], ["M9", 139.96, 145.76], ["M9", 139.96, 148.96], ["M9", 183.16, 136.16], ["M9", 183.16, 139.36], ["M9", 183.16, 142.56], ["M9", 183.16, 145.76], ["M9", 183.16, 148.96], ["M9", 226.36, 136.16], ["M9", 226.36, 139.36], ["M9", 226.36, 142.56], ["M9", 226.36, 145.76], ["M9", 226.36, 148.96], ["M9", 269.56, 136.16], ["M9", 269.56, 139.36], ["M9", 269.56, 142.56], ["M9", 269.56, 145.76], ["M9", 269.56, 148.96], ["M9", 312.76, 136.16], ["M9", 312.76, 139.36], ["M9", 312.76, 142.56], ["M9", 312.76, 145.76], ["M9", 312.76, 148.96],
    ["M9", 10.36, 179.36], ["M9", 10.36, 182.56], ["M9", 10.36, 185.76], ["M9", 10.36, 188.96], ["M9", 10.36, 192.16], ["M9", 53.56, 179.36], ["M9", 53.56, 182.56], ["M9", 53.56, 185.76], ["M9", 53.56, 188.96], ["M9", 53.56, 192.16], ["M9", 96.76, 179.36], ["M9", 96.76, 182.56], ["M9", 96.76, 185.76], ["M9", 96.76, 188.96], ["M9", 96.76, 192.16], ["M9", 139.96, 179.36], ["M9", 139.96, 182.56], ["M9", 139.96, 185.76], ["M9", 139.96, 188.96], ["M9", 139.96, 192.16], ["M9", 183.16, 179.36], ["M9", 183.16, 182.56], ["M9", 183.16, 185.76], ["M9", 183.16, 188.96], ["M9", 183.16, 192.16], ["M9", 226.36, 179.36], ["M9", 226.36, 182.56], ["M9", 226.36, 185.76], ["M9", 226.36, 188.96], ["M9", 226.36, 192.16], ["M9", 269.56, 179.36], ["M9", 269.56, 182.56], ["M9", 269.56, 185.76], ["M9", 269.56, 188.96], ["M9", 269.56, 192.16], ["M9", 312.76, 179.36], ["M9", 312.76, 182.56], ["M9", 312.76, 185.76], ["M9", 312.76, 188.96], ["M9", 312.76, 192.16],
    ["M9", 10.36, 222.56], ["M9", 10.36, 225.76], ["M9", 10.36, 228.96], ["M9", 10.36, 232.16], ["M9", 10.36, 235.36], ["M9", 53.56, 222.56], ["M9", 53.56, 225.76], ["M9", 53.56, 228.96], ["M9", 53.56, 232.16], ["M9", 53.56, 235.36], ["M9", 96.76, 222.56], ["M9", 96.76, 225.76], ["M9", 96.76, 228.96], ["M9", 96.76, 232.16], ["M9", 96.76, 235.36], ["M9", 139.96, 222.56], ["M9", 139.96, 225.76], ["M9", 139.96, 228.96], ["M9", 139.96, 232.16], ["M9", 139.96, 235.36], ["M9", 183.16, 222.56], ["M9", 183.16, 225.76], ["M9", 183.16, 228.96], ["M9", 183.16, 232.16], ["M9", 183.16, 235.36], ["M9", 226.36, 222.56], ["M9", 226.36, 225.76], ["M9", 226.36, 228.96], ["M9", 226.36, 232.16], ["M9", 226.36, 235.36], ["M9", 269.56, 222.56], ["M9", 269.56, 225.76], ["M9", 269.56, 228.96], ["M9", 269.56, 232.16], ["M9", 269.56, 235.36], ["M9", 312.76, 222.56], ["M9", 312.76, 225.76], ["M9", 312.76, 228.96], ["M9", 312.76, 232.16], ["M9", 312.76, 235.36],
    ["M9", 10.36, 265.76], ["M9", 10.36, 268.96], ["M9", 10.36, 272.16], ["M9", 10.36, 275.36], ["M9", 10.36, 278.56], ["M9", 53.56, 265.76], ["M9", 53.56, 268.96], ["M9", 53.56, 272.16], ["M9", 53.56, 275.36], ["M9", 53.56, 278.56], ["M9", 96.76, 265.76], ["M9", 96.76, 268.96], ["M9", 96.76, 272.16], ["M9", 96.76, 275.36], ["M9", 96.76, 278.56], ["M9", 139.96, 265.76], ["M9", 139.96, 268.96], ["M9", 139.96, 272.16], ["M9", 139.96, 275.36], ["M9", 139.96, 278.56], ["M9", 183.16, 265.76], ["M9", 183.16, 268.96], ["M9", 183.16, 272.16], ["M9", 183.16, 275.36], ["M9", 183.16, 278.56], ["M9", 226.36, 265.76], ["M9", 226.36, 268.96], ["M9", 226.36, 272.16], ["M9", 226.36, 275.36], ["M9", 226.36, 278.56], ["M9", 269.56, 265.76], ["M9", 269.56, 268.96], ["M9", 269.56, 272.16], ["M9", 269.56, 275.36], ["M9", 269.56, 278.56], ["M9", 312.76, 265.76], ["M9", 312.76, 268.96], ["M9", 312.76, 272.16], ["M9", 312.76, 275.36], ["M9", 312.76, 278.56],
    ["M9", 10.36, 308.96], ["M9", 10.36, 312.16], ["M9", 10.36, 315.36], ["M9", 10.36, 318.56], ["M9", 10.36, 321.76], ["M9", 53.56, 308.96], ["M9", 53.56, 312.16], ["M9", 53.56, 315.36], ["M9", 53.56, 318.56], ["M9", 53.56, 321.76], ["M9", 96.76, 308.96], ["M9", 96.76, 312.16], ["M9", 96.76, 315.36], ["M9", 96.76, 318.56], ["M9", 96.76, 321.76], ["M9", 139.96, 308.96], ["M9", 139.96, 312.16], ["M9", 139.96, 315.36], ["M9", 139.96, 318.56], ["M9", 139.96, 321.76], ["M9", 183.16, 308.96], ["M9", 183.16, 312.16], ["M9", 183.16, 315.36], ["M9", 183.16, 318.56], ["M9", 183.16, 321.76], ["M9", 226.36, 308.96], ["M9", 226.36, 312.16], ["M9", 226.36, 315.36], ["M9", 226.36, 318.56], ["M9", 226.36, 321.76], ["M9", 269.56, 308.96], ["M9", 269.56, 312.16], ["M9", 269.56, 315.36], ["M9", 269.56, 318.56], ["M9", 269.56, 321.76], ["M9", 312.76, 308.96], ["M9", 312.76, 312.16], ["M9", 312.76, 315.36], ["M9", 312.76, 318.56], ["M9", 312.76, 321.76],
    ["M9", 10.36, 352.16], ["M9", 10.36, 355.36], ["M9", 10.36, 358.56], ["M9", 10.36, 361.76], ["M9", 10.36, 364.96], ["M9", 53.56, 352.16], ["M9", 53.56, 355.36], ["M9", 53.56, 358.56], ["M9", 53.56, 361.76], ["M9", 53.56, 364.96], ["M9", 96.76, 352.16], ["M9", 96.76, 355.36], ["M9", 96.76, 358.56], ["M9", 96.76, 361.76], ["M9", 96.76, 364.96], ["M9", 139.96, 352.16], ["M9", 139.96, 355.36], ["M9", 139.96, 358.56], ["M9", 139.96, 361.76], ["M9", 139.96, 364.96], ["M9", 183.16, 352.16], ["M9", 183.16, 355.36], ["M9", 183.16, 358.56], ["M9", 183.16, 361.76], ["M9", 183.16, 364.96], ["M9", 226.36, 352.16], ["M9", 226.36, 355.36], ["M9", 226.36, 358.56], ["M9", 226.36, 361.76], ["M9", 226.36, 364.96], ["M9", 269.56, 352.16], ["M9", 269.56, 355.36], ["M9", 269.56, 358.56], ["M9", 269.56, 361.76], ["M9", 269.56, 364.96], ["M9", 312.76, 352.16], ["M9", 312.76, 355.36], ["M9", 312.76, 358.56], ["M9", 312.76, 361.76], ["M9", 312.76, 364.96],
]
sources.VSS = [
    ["M9", 28.76, 6.56], ["M9", 28.76, 9.76], ["M9", 28.76, 12.96], ["M9", 28.76, 16.16], ["M9", 28.76, 19.36], ["M9", 71.96, 6.56], ["M9", 71.96, 9.76], ["M9", 71.96, 12.96], ["M9", 71.96, 16.16], ["M9", 71.96, 19.36], ["M9", 115.16, 6.56], ["M9", 115.16, 9.76], ["M9", 115.16, 12.96], ["M9", 115.16, 16.16], ["M9", 115.16, 19.36], ["M9", 158.36, 6.56], ["M9", 158.36, 9.76], ["M9", 158.36, 12.96], ["M9", 158.36, 16.16], ["M9", 158.36, 19.36], ["M9", 201.56, 6.56], ["M9", 201.56, 9.76], ["M9", 201.56, 12.96], ["M9", 201.56, 16.16], ["M9", 201.56, 19.36], ["M9", 244.76, 6.56], ["M9", 244.76, 9.76], ["M9", 244.76, 12.96], ["M9", 244.76, 16.16], ["M9", 244.76, 19.36], ["M9", 287.96, 6.56], ["M9", 287.96, 9.76], ["M9", 287.96, 12.96], ["M9", 287.96, 16.16], ["M9", 287.96, 19.36], ["M9", 331.16, 6.56], ["M9", 331.16, 9.76], ["M9", 331.16, 12.96], ["M9", 331.16, 16.16], ["M9", 331.16, 19.36],
    ["M9", 28.76, 49.76], ["M9", 28.76, 52.96], ["M9", 28.76, 56.16], ["M9", 28.76, 59.36], ["M9", 28.76, 62.56], ["M9", 71.96, 49.76], ["M9", 71.96, 52.96], ["M9", 71.96, 56.16], ["M9", 71.96, 59.36], ["M9", 71.96, 62.56], ["M9", 115.16, 49.76], ["M9", 115.16, 52.96], ["M9", 115.16, 56.16], ["M9", 115.16, 59.36], ["M9", 115.16, 62.56], ["M9", 158.36, 49.76], ["M9", 158.36, 52.96], ["M9", 158.36, 56.16], ["M9", 158.36, 59.36], ["M9", 158.36, 62.56], ["M9", 201.56, 49.76], ["M9", 201.56, 52.96], ["M9", 201.56, 56.16], ["M9", 201.56, 59.36], ["M9", 201.56, 62.56], ["M9", 244.76, 49.76], ["M9", 244.76, 52.96], ["M9", 244.76, 56.16], ["M9", 244.76, 59.36], ["M9", 244.76, 62.56], ["M9", 287.96, 49.76], ["M9", 287.96, 52.96], ["M9", 287.96, 56.16], ["M9", 287.96, 59.36], ["M9", 287.96, 62.56], ["M9", 331.16, 49.76], ["M9", 331.16, 52.96], ["M9", 331.16, 56.16], ["M9", 331.16, 59.36], ["M9", 331.16, 62.56],
    ["M9", 28.76, 92.96], ["M9", 28.76, 96.16], ["M9", 28.76, 99.36], ["M9", 28.76, 102.56], ["M9", 28.76, 105.76], ["M9", 71.96, 92.96], ["M9", 71.96, 96.16], ["M9", 71.96, 99.36], ["M9", 71.96, 102.56], ["M9", 71.96, 105.76], ["M9", 115.16, 92.96], ["M9", 115.16, 96.16], ["M9", 115.16, 99.36], ["M9", 115.16, 102.56], ["M9", 115.16, 105.76], ["M9", 158.36, 92.96], ["M9", 158.36, 96.16], ["M9", 158.36, 99.36], ["M9", 158.36, 102.56], ["M9", 158.36, 105.76], ["M9", 201.56, 92.96], ["M9", 201.56, 96.16], ["M9", 201.56, 99.36], ["M9", 201.56, 102.56], ["M9", 201.56, 105.76], ["M9", 244.76, 92.96], ["M9", 244.76, 96.16], ["M9", 244.76, 99.36], ["M9", 244.76, 102.56], ["M9", 244.76, 105.76], ["M9", 287.96, 92.96], ["M9", 287.96, 96.16], ["M9", 287.96, 99.36], ["M9", 287.96, 102.56], ["M9", 287.96, 105.76], ["M9", 331.16, 92.96], ["M9", 331.16, 96.16], ["M9", 331.16, 99.36], ["M9", 331.16, 102.56], ["M9", 331.16, 105.76],
    ["M9", 28.76, 136.16], ["M9", 28.76, 139.36], ["M9", 28.76, 142.56], ["M9", 28.76, 145.76], ["M9", 28.76, 148.96], ["M9", 71.96, 136.16], ["M9", 71.96, 139.36], ["M9", 71.96, 142.56], ["M9", 71.96, 145.76], ["M9", 71.96, 148.96], ["M9", 115.16, 136.16], ["M9", 115.16, 139.36], ["M9", 115.16, 142.56], ["M9", 115.16, 145.76], ["M9", 115.16, 148.96], ["M9", 158.36, 136.16], ["M9", 158.36, 139.36], ["M9", 158.36, 142.56], ["M9", 158.36, 145.76], ["M9", 158.36, 148.96], ["M9", 201.56, 136.16], ["M9", 201.56, 139.36], ["M9", 201.56, 142.56], ["M9", 201.56, 145.76], ["M9", 201.56, 148.96], ["M9", 244.76, 136.16], ["M9", 244.76, 139.36], ["M9", 244.76, 142.56], ["M9", 244.76, 145.76], ["M9", 244.76, 148.96], ["M9", 287.96, 136.16], ["M9", 287.96, 139.36], ["M9", 287.96, 142.56], ["M9", 287.96, 145.76], ["M9", 287.96, 148.96], ["M9", 331.16, 136.16], ["M9", 331.16, 139.36], ["M9", 331.16, 142.56], ["M9", 331.16, 145.76], ["M9", 331.16, 148.96],
    ["M9", 28.76, 179.36], ["M9", 28.76, 182.56], ["M9", 28.76, 185.76], ["M9", 28.76, 188.96], ["M9", 28.76, 192.16], ["M9", 71.96, 179.36], ["M9", 71.96, 182.56], ["M9", 71.96, 185.76], ["M9", 71.96, 188.96], ["M9", 71.96, 192.16], ["M9", 115.16, 179.36], ["M9", 115.16, 182.56], ["M9", 115.16, 185.76], ["M9", 115.16, 188.96], ["M9", 115.16, 192.16], ["M9", 158.36, 179.36], ["M9", 158.36, 182.56], ["M9", 158.36, 185.76], ["M9", 158.36, 188.96], ["M9", 158.36, 192.16], ["M9", 201.56, 179.36], ["M9", 201.56, 182.56], ["M9", 201.56, 185.76], ["M9", 201.56, 188.96], ["M9", 201.56, 192.16], ["M9", 244.76, 179.36], ["M9", 244.76, 182.56], ["M9", 244.76, 185.76], ["M9", 244.76, 188.96], ["M9", 244.76, 192.16], ["M9", 287.96, 179.36], ["M9", 287.96, 182.56], ["M9", 287.96, 185.76], ["M9", 287.96, 188.96], ["M9", 287.96, 192.16], ["M9", 331.16, 179.36], ["M9", 331.16, 182.56], ["M9", 331.16, 185.76], ["M9", 331.16, 188.96], ["M9", 331.16, 192.16],
    ["M9", 28.76, 222.56], ["M9", 28.76, 225.76], ["M9", 28.76, 228.96], ["M9", 28.76, 232.16], ["M9", 28.76, 235.36], ["M9", 71.96, 222.56], ["M9", 71.96, 225.76], ["M9", 71.96, 228.96], ["M9", 71.96, 232.16], ["M9", 71.96, 235.36], ["M9", 115.16, 222.56], ["M9", 115.16, 225.76], ["M9", 115.16, 228.96], ["M9", 115.16, 232.16], ["M9", 115.16, 235.36], ["M9", 158.36, 222.56], ["M9", 158.36, 225.76], ["M9", 158.36, 228.96], ["M9", 158.36, 232.16], ["M9", 158.36, 235.36], ["M9", 201.56, 222.56], ["M9", 201.56, 225.76], ["M9", 201.56, 228.96], ["M9", 201.56, 232.16], ["M9", 201.56, 235.36], ["M9", 244.76, 222.56], ["M9", 244.76, 225.76], ["M9", 244.76, 228.96], ["M9", 244.76, 232.16], ["M9", 244.76, 235.36], ["M9", 287.96, 222.56], ["M9", 287.96, 225.76], ["M9", 287.96, 228.96], ["M9", 287.96, 232.16], ["M9", 287.96, 235.36], ["M9", 331.16, 222.56], ["M9", 331.16, 225.76], ["M9", 331.16, 228.96], ["M9", 331.16, 232.16], ["M9", 331.16, 235.36],
    ["M9", 28.76, 265.76], ["M9", 28.76, 268.96], ["M9", 28.76, 272.16], ["M9", 28.76, 275.36], ["M9", 28.76, 278.56], ["M9", 71.96, 265.76], ["M9", 71.96, 268.96], ["M9", 71.96, 272.16], ["M9", 71.96, 275.36], ["M9", 71.96, 278.56], ["M9", 115.16, 265.76], ["M9", 115.16, 268.96], ["M9", 115.16, 272.16], ["M9", 115.16, 275.36], ["M9", 115.16, 278.56], ["M9", 158.36, 265.76], ["M9", 158.36, 268.96], ["M9", 158.36, 272.16], ["M9", 158.36, 275.36], ["M9", 158.36, 278.56], ["M9", 201.56, 265.76], ["M9", 201.56, 268.96], ["M9", 201.56, 272.16], ["M9", 201.56, 275.36], ["M9", 201.56, 278.56], ["M9", 244.76, 265.76], ["M9", 244.76, 268.96], ["M9", 244.76, 272.16], ["M9", 244.76, 275.36], ["M9", 244.76, 278.56], ["M9", 287.96, 265.76], ["M9", 287.96, 268.96], ["M9", 287.96, 272.16], ["M9", 287.96, 275.36], ["M9", 287.96, 278.56], ["M9", 331.16, 265.76], ["M9", 331.16, 268.96], ["M9", 331.16, 272.16], ["M9", 331.16, 275.36], ["M9", 331.16, 278.56],
    ["M9", 28.76, 308.96], ["M9", 28.76, 312.16], ["M9", 28.76, 315.36], ["M9", 28.76, 318.56], ["M9", 28.76, 321.76], ["M9", 71.96, 308.96], ["M9", 71.96, 312.16], ["M9", 71.96, 315.36], ["M9", 71.96, 318.56], ["M9", 71.96, 321.76], ["M9", 115.16, 308.96], ["M9", 115.16, 312.16], ["M9", 115.16, 315.36], ["M9", 115.16, 318.56], ["M9", 115.16, 321.76], ["M9", 158.36, 308.96], ["M9", 158.36, 312.16], ["M9", 158.36, 315.36], ["M9", 158.36, 318.56], ["M9", 158.36, 321.76], ["M9", 201.56, 308.96], ["M9", 201.56, 312.16], ["M9", 201.56, 315.36], ["M9", 201.56, 318.56], ["M9", 201.56, 321.76], ["M9", 244.76, 308.96], ["M9", 244.76, 312.16], ["M9", 244.76, 315.36], ["M9", 244.76, 318.56], ["M9", 244.76, 321.76], ["M9", 287.96, 308.96], ["M9", 287.96, 312.16], ["M9", 287.96, 315.36], ["M9", 287.96, 318.56], ["M9", 287.96, 321.76], ["M9", 331.16, 308.96], ["M9", 331.16, 312.16], ["M9", 331.16, 315.36], ["M9", 331.16, 318.56], ["M9", 331.16, 321.76],
    ["M9", 28.76, 352.16], ["M9", 28.76, 355.36], ["M9", 28.76, 358.56], ["M9", 28.76, 361.76], ["M9", 28.76, 364.96], ["M9", 71.96, 352.16], ["M9", 71.96, 355.36], ["M9", 71.96, 358.56], ["M9", 71.96, 361.76], ["M9", 71.96, 364.96], ["M9", 115.16, 352.16], ["M9", 115.16, 355.36], ["M9", 115.16, 358.56], ["M9", 115.16, 361.76], ["M9", 115.16, 364.96], ["M9", 158.36, 352.16], ["M9", 158.36, 355.36], ["M9", 158.36, 358.56], ["M9", 158.36, 361.76], ["M9", 158.36, 364.96], ["M9", 201.56, 352.16], ["M9", 201.56, 355.36], ["M9", 201.56, 358.56], ["M9", 201.56, 361.76], ["M9", 201.56, 364.96], ["M9", 244.76, 352.16], ["M9", 244.76, 355.36], ["M9", 244.76, 358.56], ["M9", 244.76, 361.76], ["M9", 244.76, 364.96], ["M9", 287.96, 352.16], ["M9", 287.96, 355.36], ["M9", 287.96, 358.56], ["M9", 287.96, 361.76], ["M9", 287.96, 364.96], ["M9", 331.16, 352.16], ["M9", 331.16, 355.36], ["M9", 331.16, 358.56], ["M9", 331.16, 361.76], ["M9", 331.16, 364.96],
]

# ------------------------------------------------------------------------------
# Scan and reset
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "lcor_tile/scan_in[0]" = 0, "lcor_tile/scan_in[1]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flops and stitches the chains through the tiles, and the RTL ties scan_out and the tiles' scan_in low; with scan_en at 0 a tile's scan_in reaches only the scan inputs of its flops, which then take D"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin into the two-flop synchronizer lcor_reset_sync"
