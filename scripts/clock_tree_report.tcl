# =============================================================================
# clock_tree_report.tcl : tile clock insertion and skew against limits
# =============================================================================

source flow/lcor_tile/setup.tcl

set source_odb $::env(TILE_CLOCK_ODB)
set limits     $tile::clock_limits

# A stricter limit may be given for one run, as {corner figure ps} entries.
if {[info exists ::env(TILE_CLOCK_LIMITS)]} {
  foreach limit $::env(TILE_CLOCK_LIMITS) {
    lassign $limit corner figure bound
    set index [lsearch -exact [lmap entry $limits {lrange $entry 0 1}] [list $corner $figure]]
    if {$index < 0 || $bound > [lindex $limits $index 2]} {
      error "TILE_CLOCK_LIMITS may only tighten a limit of $limits"
    }
    lset limits $index 2 $bound
  }
}

# -----------------------------------------------------------------------------
# Design at both corners
# -----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env($tile::view_libraries($corner)) {
    read_liberty -corner $corner $library
  }
}
read_db $source_odb

if {![clock_tree_built clk]} {
  error "[file tail $source_odb] has no clock tree"
}
set ::clock_tree_built 1
read_sdc flow/lcor_tile/lcor_tile.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $tile::clock_layer
if {[routed_nets] > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $source_odb]_clock.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

puts "Clock tree of [file tail $source_odb], $parasitics parasitics"
set result [report_clock_tree clk clk $limits]
set failures [dict get $result failures]
if {[llength $failures]} {
  puts "FAIL [llength $failures] clock tree limits missed"
  exit 1
}
puts "PASS clock tree"
