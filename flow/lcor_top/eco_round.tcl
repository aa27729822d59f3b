# ==============================================================================
# eco_round.tcl : later ECO routing rounds and the ECO's result
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set round    $::env(ECO_ROUND)
set previous [expr {$round - 1}]

# ------------------------------------------------------------------------------
# Which round to go on from
# ------------------------------------------------------------------------------

# The router's check of every net after round N, with the held nets given
# back, is written by eco_check.tcl as 5_eco_check_<N+1>.txt.
proc check_markers {round} {
    set file $::env(REPORTS_DIR)/5_eco_check_$round.txt
    if {![file exists $file]} {
        error "eco_round.tcl: no check of the router before round $round ([file tail $file])"
    }
    set channel [open $file]
    set result [read $channel]
    close $channel
    if {[llength $result] != 2} {
        error "eco_round.tcl: [file tail $file] is not a list of markers and nets"
    }
    return $result
}

# A round that frees the nets at the markers routes them against held wiring
# again, and can leave as many new markers as it mends: on run top-route-4
# the 84 markers of round 1 became 113 after round 2. Once a round leaves no
# fewer markers than the one before it, or after round 5, the round with
# the fewest is the result, and its markers are left to sign-off, listed in
# 5_eco_markers.rpt.
set base $previous
set last 0
lassign [check_markers $round] markers names
if {[llength $markers] > 0} {
    if {$round >= 3 && [llength $markers] >= [llength [lindex [check_markers $previous] 0]]} {
        set base [expr {$previous - 1}]
        lassign [check_markers $previous] markers names
        set last 1
    } elseif {$round > 5} {
        set last 1
    }
}

load_design 5_eco_$base.odb 5_route.sdc
source flow/lcor_top/setup.tcl
source flow/lcor_top/eco_lib.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set eco_start [clock seconds]

# Held nets of that round
set held_file $::env(RESULTS_DIR)/5_eco_held_$base.txt
if {[file exists $held_file]} {
    eco_release $held_file
} elseif {$base != 1} {
    error "eco_round.tcl: round $base left no list of held nets"
}

# ------------------------------------------------------------------------------
# Markers left
# ------------------------------------------------------------------------------

# A marker between a routed net and a held one cannot be mended while the
# held net stays fixed, so every net named by a marker or with wiring over
# one is freed and routed again.
if {[llength $markers] > 0 && !$last} {
    puts "ECO round $base left [llength $markers] markers on nets: $names"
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
set channel [open $::env(REPORTS_DIR)/5_eco_markers.rpt w]
foreach box $markers {
    puts $channel "marker $box"
}
puts $channel "nets $names"
close $channel
if {[llength $markers] > 0} {
    puts "ECO result: round $base, with [llength $markers] markers of the router's check left for sign-off (5_eco_markers.rpt)"
} else {
    puts "ECO result: round $base, and the router's check finds no marker"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of the extraction, which drops the
# router's patches from the wires that it reads.
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_eco.sdc

define_process_corner -ext_model_index 0 X
eco_extract after
eco_violations after
