# ==============================================================================
# grt_check.tcl : checks and figures after global routing
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lcor_top/clock_setup.tcl

# The obstructions of grt_setup.tcl at the tiles' edges assume the gcell grid
# that the global router made in earlier runs.
set grid [[ord::get_db_block] getGCellGrid]
if {$grid eq "NULL"} {
  error "grt_check.tcl: the block has no gcell grid after global routing"
}
foreach lines [list [$grid getGridX] [$grid getGridY]] {
  if {[llength $lines] < 2 || [lindex $lines 0] != $top::gcell_origin ||
      [lindex $lines 1] - [lindex $lines 0] != $top::gcell_step} {
    error "grt_check.tcl: gcell grid [lrange $lines 0 1], not origin $top::gcell_origin and step $top::gcell_step as grt_setup.tcl assumes"
  }
}

# The M6 obstructions of grt_setup.tcl steer global routing only: they are
# taken off before the database is written, so that the detailed router
# does not keep to them (run top-route-8). Exactly those that grt_setup.tcl
# made must be found.
proc top::remove_edge_obstructions {} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach rect $top::edge_obstructions {
    dict set wanted $rect 1
  }
  if {[dict size $wanted] != 32} {
    error "grt_check.tcl: grt_setup.tcl made [dict size $wanted] edge obstructions, 32 expected"
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $wanted $rect]} continue
    odb::dbObstruction_destroy $obstruction
    dict unset wanted $rect
    incr removed
  }
  if {[dict size $wanted]} {
    error "grt_check.tcl: [dict size $wanted] edge obstructions of grt_setup.tcl not found"
  }
  puts "Global routing: $removed M6 obstructions at the tiles' edges taken off before detailed routing"
}
top::remove_edge_obstructions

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
