# ==============================================================================
# route_check.tcl : router markers after detailed routing
# ==============================================================================

source flow/lcor_top/setup.tcl

set markers 0
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
puts "Detailed routing: $markers router markers, [routed_nets] routed nets"
