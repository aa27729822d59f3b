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
proc inst_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [inst_place $inst]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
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

# Only new and resized cells are legalised. Every other cell is locked
# while the legaliser runs, and released afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
        [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# A net is routed again when its pins changed, or when a cell on it was
# added, resized or moved. Its old wires are taken out.
set changed_cells {}
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [inst_place $inst]} continue
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO changes: [llength $changed_cells] cells added, resized or moved, [dict size $changed] nets on them"

# The changed nets get new guides from a global route of those nets alone,
# with the layers of the flow's global routing. The incremental mode of the
# global router is not used: started ahead of the repair, it stopped the
# resizer's setup repair on the first net that it changed (GRT-0703, no
# segment at a pin position), and started after it, it routed only nets
# whose pins had moved to another gcell (33 new nets left without guides).
# Every other net keeps the guides that it had, which are put back if the
# router takes them away.
set kept_guides [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    dict set kept_guides [$net getName] [net_guides $net]
}
source flow/lcor_top/fastroute.tcl
dict for {name net} $changed {
    grt::add_net_to_route $net
}
global_route
set restored 0
dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] != [llength $guides]} {
        $net clearGuides
        set_net_guides $net $guides
        incr restored
    }
}
puts "ECO global route: [dict size $changed] changed nets routed, guides of $restored other nets put back"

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

# Signal pins of the changed cells, bloated by one M2 pitch. A kept net with
# wiring on M1 to M3 over such a pin would block its access for good, so it
# is routed again instead.
set pin_boxes {}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend pin_boxes [list [expr {[$box xMin] - 36}] [expr {[$box yMin] - 36}] \
                               [expr {[$box xMax] + 36}] [expr {[$box yMax] + 36}]]
    }
}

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
