# =============================================================================
# scan_chains.tcl : tile scan chains stitched by location
# =============================================================================

source flow/lcor_tile/setup.tcl

stitch_scan_chains $tile::scan_pattern $tile::scan_chains $tile::scan_strip_width \
  $tile::scan_port_buffer
