# =============================================================================
# pdn_check.tcl : supply connections after the grid
# =============================================================================

source flow/lcor_tile/setup.tcl

check_supplies -floorplanning
