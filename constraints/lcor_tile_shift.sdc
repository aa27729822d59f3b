# =============================================================================
# lcor_tile_shift.sdc : tile constraints in scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# scan_en is held high while the chains shift, which selects SI at every scan
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/lcor_tile_common.sdc
