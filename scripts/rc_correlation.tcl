# =============================================================================
# rc_correlation.tcl : global-route parasitics against extracted ones
# =============================================================================
#
# Writes the parasitics that global routing estimates for the top at SS, with
# the layer values of the file in RC_LAYER_FILE (the platform's by default),
# to RC_ESTIMATE_SPEF. scripts/rc_correlation.py compares them net by net
# with an extracted SPEF of the routed top.
#
# Environment: RC_GRT_ODB (a database with global routes), RC_ESTIMATE_SPEF,
# RC_LAYER_FILE (optional), and the flow's PLATFORM_DIR and SLOW_LIB_FILES.

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RC_GRT_ODB)
read_sdc [file rootname $::env(RC_GRT_ODB)].sdc

if {[info exists ::env(RC_LAYER_FILE)] && $::env(RC_LAYER_FILE) ne ""} {
  source $::env(RC_LAYER_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

if {![grt::have_routes]} {
  error "rc_correlation: $::env(RC_GRT_ODB) holds no global routes"
}
estimate_parasitics -global_routing -spef_file $::env(RC_ESTIMATE_SPEF)
puts "Estimate written to $::env(RC_ESTIMATE_SPEF)"
