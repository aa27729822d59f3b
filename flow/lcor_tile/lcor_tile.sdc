# =============================================================================
# lcor_tile.sdc : flow constraints, functional clock with scan_en free
# =============================================================================

source flow/lib/checks.tcl

# scan_en is left free here, unlike in either sign-off mode, so that repair
# sees the shift paths and gives them hold buffers.
strict_names {
  create_clock -name clk -period 941 [get_ports clk]
  source constraints/lcor_tile_common.sdc
}
