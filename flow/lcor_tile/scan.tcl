# =============================================================================
# scan.tcl : scan flop swap after the floorplan
# =============================================================================

source flow/lcor_tile/setup.tcl

swap_flops_to_scan $tile::scan_twins $tile::scan_enable SE
check_scan_flops $tile::scan_pattern

# The scan inputs stay open until the chains are stitched, so the constraint
# check counts them apart.
check_constraints [open_scan_inputs $tile::scan_pattern SI]
