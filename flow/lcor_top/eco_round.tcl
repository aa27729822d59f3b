# ==============================================================================
# eco_round.tcl : later ECO routing rounds and the ECO's result
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set round    $::env(ECO_ROUND)
set previous [expr {$round - 1}]
load_design 5_eco_$previous.odb 5_route.sdc
source flow/lcor_top/setup.tcl
source flow/lcor_top/eco_lib.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set eco_start [clock seconds]

# Held nets of the last round
set held_file $::env(RESULTS_DIR)/5_eco_held_$previous.txt
set report    $::env(REPORTS_DIR)/5_eco_drc_$previous.rpt
if {[file exists $held_file]} {
    eco_release $held_file
    lassign [read_markers $report] markers names
} elseif {$previous == 1} {
    set markers {}
    set names {}
} else {
    error "eco_round.tcl: round $previous left no list of held nets"
}

# ------------------------------------------------------------------------------
# Markers left
# ------------------------------------------------------------------------------

# A marker left between a routed net and a held one cannot be mended while
# the held net stays fixed, so every net named by a marker or with wiring
# over one is freed and routed again, for at most two more rounds.
if {[llength $markers] > 0} {
    puts "ECO round $previous left [llength $markers] markers on nets: $names"
    if {$round > 3} {
        orfs_write_db $::env(RESULTS_DIR)/5_eco-failed.odb
        error "eco_round.tcl: [llength $markers] router markers left after round $previous, see [file tail $report]"
    }
    eco_hold {} [boxes_to_bins $markers] $names $::env(RESULTS_DIR)/5_eco_held_$round.txt
    eco_route $round
    puts [format "ECO round %d took %d min" $round [expr {([clock seconds] - $eco_start) / 60}]]
    exit
}

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

if {![design_is_routed]} {
    error "eco_round.tcl: nets are left unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of the extraction, which drops the
# router's patches from the wires that it reads.
puts "ECO result: no router marker after round $previous"
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_eco.sdc

define_process_corner -ext_model_index 0 X
eco_extract after
eco_violations after
