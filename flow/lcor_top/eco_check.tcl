# ==============================================================================
# eco_check.tcl : the router's check of the last ECO round, held nets given back
# ==============================================================================

# The check runs in a session of its own, which writes no database: the
# router keeps what it read for the check, and a route in the same session
# then started from that (5,433 markers after its first pass, against
# 1,521 in round 1). eco_round.tcl reads the markers that it writes.
source $::env(SCRIPTS_DIR)/load.tcl
set round    $::env(ECO_ROUND)
set previous [expr {$round - 1}]
load_design 5_eco_$previous.odb 5_route.sdc
source flow/lcor_top/setup.tcl
source flow/lcor_top/eco_lib.tcl

set held_file $::env(RESULTS_DIR)/5_eco_held_$previous.txt
if {[file exists $held_file]} {
    eco_release $held_file
} elseif {$previous != 1} {
    error "eco_check.tcl: round $previous left no list of held nets"
}
set channel [open $::env(REPORTS_DIR)/5_eco_check_$round.txt w]
puts $channel [eco_check $round]
close $channel
