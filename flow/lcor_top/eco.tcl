# ==============================================================================
# eco.tcl : timing ECO on the routed top, changed nets rerouted
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/lcor_top/setup.tcl
source flow/lcor_top/eco_lib.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
if {[routed_nets] == 0} {
    error "eco.tcl: 5_route.odb is not routed"
}
set eco_start [clock seconds]

# The fillers come out, so that new and resized cells find free sites, and
# go back in once the changed nets are routed.
remove_fillers

# ------------------------------------------------------------------------------
# Parasitics and violations
# ------------------------------------------------------------------------------

# Every net keeps its extracted parasitics until the repair changes it, and
# a changed net is then estimated from its placement with the layer values
# of global routing. The extraction ran in a session of its own
# (eco_extract.tcl), because extract_parasitics drops the router's patches
# from the wires that it reads.
source flow/lcor_top/layer_rc.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_eco_before.spef
}
eco_violations before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Masters, places and pins before the repair, to find what it changes
lassign [eco_snapshot] places pins

# The clock tree's buffers are sized again on the extracted loads, so that
# the tiles' clock pins and the strip meet the specification's windows,
# ahead of the repair, which then times the data against those clocks
# (eco_clock.tcl).
source flow/lcor_top/eco_clock.tcl
eco_clock_balance

# The sizing leaves the estimator with nets marked for a new estimate,
# which the repair refuses (EST-0104). Every net is estimated again and
# the extraction read back, so that the resized buffers' nets keep their
# routed loads.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_eco_before.spef
}

repair_design -slew_margin 15 -cap_margin 15

# repair_design judges a net by its own estimate, and passes over an
# unchanged net whose extracted slew still misses. The driver of each such
# net, where it is a buffer, is made two sizes stronger.
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set report $::env(REPORTS_DIR)/5_eco_slew.rpt
report_check_types -max_slew -violators > $report
set channel [open $report]
set upsized 0
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\S+)$} $master -> size suffix]} {
            puts "ECO slew at $pin_name: driver $master is no buffer, left as it is"
            continue
        }
        set index [lsearch $buffer_sizes $size]
        if {$index < 0} {
            puts "ECO slew at $pin_name: driver $master is not in the size list, left as it is"
            continue
        }
        set stronger [lindex $buffer_sizes [expr {min($index + 2, [llength $buffer_sizes] - 1)}]]$suffix
        replace_cell [get_full_name $inst] $stronger
        puts "ECO slew at $pin_name: [get_full_name $inst] $master to $stronger"
        incr upsized
    }
}
close $channel
puts "ECO slew: $upsized drivers made stronger"
# scan_en is free in the flow's constraints so that shift paths get their
# hold repaired, but both sign-off modes hold it constant (0 in func, 1 in
# shift), so no setup path starts at it there, and its setup is not
# repaired here. A trial that made the tiles' clock earlier read -11.6 ps
# on its paths to the tiles, which only the flow's constraints time.
set_false_path -setup -from [get_ports scan_en]
# The margins cover the change of every wire when the whole top is routed
# again ("reroute"); a round that routes only the changed nets keeps 5 ps.
set eco_margin [expr {$::env(TOP_ECO_ROUTE) eq "reroute" ? 10 : 5}]
repair_timing -setup -setup_margin $eco_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $eco_margin
puts "ECO repair margins: $eco_margin ps for setup and hold"

# Only new and resized cells are legalised.
eco_legalise $places

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# The changed nets lose their wires and get new guides from a global route
# of those nets alone; every other net keeps its guides (eco_lib.tcl).
lassign [eco_changes $places $pins ECO] changed_cells changed
eco_guides $changed ECO

set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided} {
    error "eco.tcl: $unguided nets without wires have no guides"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signal pins of the changed cells, bloated by one M2 pitch (eco_lib.tcl).
set pin_boxes [eco_pin_boxes $changed_cells]

# Round 1 routes either the whole top again (TOP_ECO_ROUTE = reroute, the
# flow's setting in mk/lcor_top.mk), or the changed nets, the kept nets over
# their pins and the nets at the markers that detailed routing left, with
# every other net held or kept as its own.
# Later rounds run in eco_round.tcl.
lassign [read_markers $::env(REPORTS_DIR)/5_route_drc.rpt] markers names
puts "ECO detailed routing left [llength $markers] markers on nets: $names"
set channel [open $::env(REPORTS_DIR)/5_eco_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set held_file $::env(RESULTS_DIR)/5_eco_held_1.txt
if {[dict size $changed] == 0 && [llength $markers] == 0} {
    puts "ECO round 1: no net changed and no marker, nothing routed"
    file delete $held_file
    orfs_write_db $::env(RESULTS_DIR)/5_eco_1.odb
} elseif {$::env(TOP_ECO_ROUTE) eq "reroute"} {
    # Every signal net loses its wires and keeps its guides, the changed
    # nets with the new ones above, and the router routes the whole top
    # again with the route stage's settings and iterations. No wire is
    # held or kept, so every marker is the router's own to mend, and the
    # V6 bands along the tiles' edges bar the drops to M6 there.
    file delete $held_file
    source flow/lcor_top/tile_edges.tcl
    tile_edge_cut_blockages
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    set unguided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    if {$unguided} {
        error "eco.tcl: $unguided nets of two pins or more have no guides"
    }
    puts "ECO round 1: [dict size $changed] changed nets, the wires of $destroyed nets taken out, every net routed again"
    eco_route 1 64 5
} elseif {$::env(TOP_ECO_ROUTE) eq "full"} {
    # No net is held in round 1: the router starts from every kept net's
    # wiring, checks it by all its rules, and may rip up and route again
    # any net at a marker along its guides. Its first passes check every
    # box of the die and route only the nets without wires, and its later
    # passes mend the markers, up to 24 passes in all.
    file delete $held_file
    set freed [eco_free [boxes_to_bins $pin_boxes] [boxes_to_bins $markers] $names]
    puts "ECO round 1: [dict size $changed] changed nets and [llength $freed] freed nets to route, no net held"
    eco_route 1 24
} elseif {$::env(TOP_ECO_ROUTE) eq "held"} {
    set freed [eco_hold [boxes_to_bins $pin_boxes] [boxes_to_bins $markers] $names $held_file]
    puts "ECO round 1: [dict size $changed] changed nets and [llength $freed] freed nets to route"
    eco_route 1
} else {
    error "eco.tcl: TOP_ECO_ROUTE is '$::env(TOP_ECO_ROUTE)', not reroute, full or held"
}
puts [format "ECO round 1 took %d min" [expr {([clock seconds] - $eco_start) / 60}]]
