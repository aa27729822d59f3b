# =============================================================================
# lcor_tile_func.sdc : tile constraints in functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# scan_en is held low in functional operation, which selects D at every scan
# flop and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/lcor_tile_common.sdc
