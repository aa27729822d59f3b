# ==============================================================================
# pdn_check.tcl : macros and supply connections after the grid
# ==============================================================================

source flow/lcor_top/setup.tcl

check_macros
check_supplies -floorplanning
