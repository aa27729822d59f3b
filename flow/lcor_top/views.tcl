# ==============================================================================
# views.tcl : block abstract, constraints and one corner's timing model
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lib/abstract.tcl
source flow/lib/fold_derates.tcl
source flow/lib/clock.tcl

set corner     $::env(TOP_VIEW_CORNER)
set source_odb $::env(TOP_VIEW_ODB)
set view_dir   $::env(TOP_VIEW_DIR)

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

# One corner a session, as write_timing_model gives every view the slow
# corner's clock-to-output when several are loaded.
array set view_libraries {
    slow SLOW_LIB_FILES
    fast FAST_LIB_FILES
}
foreach library $::env($view_libraries($corner)) {
    read_liberty $library
}
read_db $source_odb

# The views leave out the input drive, which the SoC's own cells provide at
# every pin, so set_driving_cell is ignored while the constraints are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built [clock_tree_built clk]
read_sdc flow/lcor_top/lcor_top.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

if {[routed_nets] == 0} {
    error "views.tcl: [file tail $source_odb] is not routed"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/lcor_top_$corner.spef
read_spef $view_dir/lcor_top_$corner.spef
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

puts [format "Views of %s at %s: %d routed nets" [file tail $source_odb] $corner [routed_nets]]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name lcor_top_$corner -cell_name lcor_top \
    $view_dir/lcor_top_$corner.lib

# ------------------------------------------------------------------------------
# Abstract and constraints
# ------------------------------------------------------------------------------

# The abstract writer gives each supply pin the M7 and M8 straps as well as
# the M9 mesh. Those lie under the obstruction that covers the core on every
# layer, so no router can reach them: the supply pins keep their M9 shapes
# alone, which is where the SoC's grid joins the block.
proc keep_supply_shapes_on {lef_file top_layer} {
    set channel [open $lef_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set section ""
    set supply 0
    set layer ""
    set dropped 0
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line]} {
            set section pin
            set supply 0
            set layer ""
        } elseif {[regexp {^  (OBS|END)} $line]} {
            set section ""
        } elseif {$section eq "pin" && [regexp {USE (POWER|GROUND)} $line]} {
            set supply 1
        } elseif {$section eq "pin" && $supply && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
            if {$layer ne $top_layer} {
                continue
            }
        } elseif {$section eq "pin" && $supply && [regexp {^\s*RECT} $line] && $layer ne $top_layer} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped == 0} {
        error "keep_supply_shapes_on: no supply shape below $top_layer in $lef_file, the writer has changed"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "Abstract: $dropped supply shapes under the obstruction taken out of the supply pins"
}

# The abstract and the constraints are the same at every corner, so the slow
# session writes them. The supplies are pins on the M9 mesh.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/lcor_top.lef
    keep_supply_shapes_on $view_dir/lcor_top.lef M9
    obstruct_die $view_dir/lcor_top.lef M9
    check_abstract $view_dir/lcor_top.lef M9
    write_sdc -no_timestamp $view_dir/lcor_top.sdc
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# The model's setup and hold constraints get the derates of the block's
# constraints, the SRAMs' 10% among them, which write_timing_model leaves
# out (fold_derates.tcl). The tiles' share comes with their own views. This
# leaves the session underated, so it comes after every timed figure and
# after the constraints are written.
#
# The constraints time rst_n by a maximum delay that ignores the clock tree,
# but write_timing_model gives the pin a setup arc against the clock pin
# with the tree. Its margin is taken without that exception, as its arc is
# (24 ps at SS against 3 ps with it, run flat-2). The pin keeps no hold
# check, as in the view.
unset_path_exceptions -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
fold_derates $view_dir/lcor_top_$corner.lib clk
