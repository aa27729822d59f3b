# ==============================================================================
# scan.tcl : scan flop swap after the floorplan
# ==============================================================================

source flow/lcor_top/setup.tcl

swap_flops_to_scan $top::scan_twins $top::scan_enable SE
check_scan_flops $top::register_pattern

check_constraints [open_scan_inputs $top::scan_pattern SI]
