# =============================================================================
# views.tcl : tile abstract and one corner's timing model
# =============================================================================

source flow/lcor_tile/setup.tcl
source flow/lib/abstract.tcl
source flow/lib/fold_derates.tcl

set corner     $::env(TILE_VIEW_CORNER)
set source_odb $::env(TILE_VIEW_ODB)
set view_dir   $::env(TILE_VIEW_DIR)

# -----------------------------------------------------------------------------
# Design at one corner
# -----------------------------------------------------------------------------

# One corner a session, as write_timing_model gives every view the slow
# corner's clock-to-output when several are loaded.
foreach library $::env($tile::view_libraries($corner)) {
  read_liberty $library
}
read_db $source_odb

# The views leave out the input drive, which the top's own cells provide at
# every tile pin.
set ::tile_timing_views 1
set ::clock_tree_built [clock_tree_built clk]
read_sdc flow/lcor_tile/lcor_tile.sdc
unset ::tile_timing_views

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $tile::clock_layer

if {[routed_nets] > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/lcor_tile.spef
  read_spef $view_dir/lcor_tile.spef
} else {
  estimate_parasitics -placement
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

puts [format "Views of %s at %s: clock tree %s, %d routed nets" \
        [file tail $source_odb] $corner [expr {$::clock_tree_built ? "built" : "ideal"}] [routed_nets]]

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

write_timing_model -library_name lcor_tile_$corner -cell_name lcor_tile \
  $view_dir/lcor_tile_$corner.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The abstract, the constraints and the netlist are the same at every
# corner, so the slow session writes them.
# The top routes M7 over the tile, so every layer up to the tile's top layer
# must be blocked over the whole die, and the supplies must be pins on the
# top layer alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lcor_tile.lef
  obstruct_die $view_dir/lcor_tile.lef $tile::top_layer
  check_abstract $view_dir/lcor_tile.lef $tile::top_layer
  write_sdc -no_timestamp $view_dir/lcor_tile.sdc
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $view_dir/lcor_tile.v
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

# The model's setup and hold constraints get the derates of the tile's
# constraints, which write_timing_model leaves out (fold_derates.tcl). This
# leaves the session underated, so it comes after every timed figure and
# after the constraints are written.
fold_derates $view_dir/lcor_tile_$corner.lib clk
