# ==============================================================================
# grt_check.tcl : checks and figures after global routing
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lcor_top/clock_setup.tcl

# The hold asked at the tiles' clock pins for the repair (grt_setup.tcl)
# is reported and then taken off, so that the stage's constraints and
# every later stage time the tiles without it.
if {![info exists ::top_tile_clock_pins] || [llength $::top_tile_clock_pins] != 16} {
  error "grt_check.tcl: the tiles' clock pins of grt_setup.tcl are missing"
}
estimate_parasitics -global_routing
puts "Hold with $::top_tile_hold_extra ps more at the tiles' clock pins: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
unset_clock_uncertainty -hold $::top_tile_clock_pins
puts "Hold without it: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

check_constraints [top::untimed_scan_ends]

# Repair at global routing adds buffers without supply connections.
global_connect
check_supplies
check_legal_placement

estimate_parasitics -global_routing
report_stage "global route" $::env(REPORTS_DIR)/top_5_1_grt.txt {scan_en 0}
