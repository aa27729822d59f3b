# ==============================================================================
# eco_hold.tcl : hold repair on the ECO's routed top, changed nets routed held
# ==============================================================================

# The ECO stage repairs with parasitics from before its routing, and its
# round 1 routes the whole top again, so the wires it lays can leave a few
# picoseconds of hold short (run top-route-9: -0.9 ps at one tile input at
# FF). This stage repairs hold once more on the extraction of the ECO's
# own result and routes only the nets it changes, with every other net's
# wiring held. It runs in sessions named by ECO_HOLD_STEP:
#   extract  the extraction of 5_eco.odb, in a session that writes no
#            database, since extraction drops the router's patches
#   repair   the repair and the route of the changed nets (5_eco_hold_1.odb)
#   check    the held nets given back and the router's check of every net
#            after round ECO_HOLD_ROUND - 1
#   round    the nets at that check's markers and the nets wholly beside
#            them routed again by the router's own rules, every other net
#            held
#            (5_eco_hold_<ECO_HOLD_ROUND>.odb), or with no marker, fill,
#            5_eco_hold.odb and the figures after it

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_HOLD_STEP)
set spef $::env(OBJECTS_DIR)/5_eco_hold_before.spef
set held_file $::env(RESULTS_DIR)/5_eco_hold_held_1.txt

# The margin covers the change of the changed nets' own wires alone, as in
# the ECO's held rounds.
set hold_margin 5

if {$step eq "extract"} {
    load_design 5_eco.odb 5_eco.sdc
    source flow/lcor_top/setup.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
}

# The router's check of round N-1 with the held nets given back, in a
# session of its own, as in the ECO stage (eco_check.tcl).
if {$step eq "check"} {
    set round    $::env(ECO_HOLD_ROUND)
    set previous [expr {$round - 1}]
    load_design 5_eco_hold_$previous.odb 5_eco.sdc
    source flow/lcor_top/setup.tcl
    source flow/lcor_top/eco_lib.tcl
    set held $::env(RESULTS_DIR)/5_eco_hold_held_$previous.txt
    if {[file exists $held]} {
        eco_release $held
    }
    set channel [open $::env(REPORTS_DIR)/5_eco_hold_check_$round.txt w]
    puts $channel [eco_check hold_$round]
    close $channel
    exit
}

# A round that frees the nets at the markers routes them against held
# wiring again, and can leave more markers than it mends (run top-route-9:
# 1, then 2, then 12). Once a round leaves no fewer markers than the one
# before it, or after round 4, the round with the fewest is the result, and
# its markers are left to sign-off, listed in 5_eco_hold_markers.rpt, as in
# the ECO stage (eco_round.tcl).
proc hold_check {round} {
    set file $::env(REPORTS_DIR)/5_eco_hold_check_$round.txt
    if {![file exists $file]} {
        error "eco_hold.tcl: no check of the router before round $round"
    }
    set channel [open $file]
    set checked [read $channel]
    close $channel
    if {[llength $checked] != 2} {
        error "eco_hold.tcl: [file tail $file] is not a list of markers and nets"
    }
    return $checked
}

# From round 2 on, no wire is taken out. The nets at the markers and every
# net whose whole wiring lies within around_um of a marker keep their wiring
# and guides as their own, and every other net is held. The router's check
# then sees each marker between two nets of its own, judges it by all its
# rules, and rips up and routes again only those nets. Freeing the nets over
# the markers' bins instead (run top-route-9) routed whole clock leaves
# again against held wiring, and left 2 markers elsewhere on them for the 1
# it mended. Keeping as their own every net with any wiring near a marker
# (209 nets, clock leaves among them) let the router read markers along
# those nets' whole length and route them again away from the marker, and
# left 5 new markers at x = 290 um for the 1 at x = 314 um.
set around_um 2.0

proc hold_around {boxes names held_file} {
    global around_um
    set block  [ord::get_db_block]
    set margin [expr {round($around_um * [$block getDbUnitsPerMicron])}]
    set windows {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend windows [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                              [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
    set itr   [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    set channel [open $held_file w]
    set held 0
    set own  {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set shapes {}
        set near [expr {[$net getName] in $names}]
        set inside 1
        odb::dbWirePathItr_begin $itr [$net getWire]
        while {[odb::dbWirePathItr_getNextPath $itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $itr $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                set sx1 [$shape xMin]
                set sy1 [$shape yMin]
                set sx2 [$shape xMax]
                set sy2 [$shape yMax]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [odb::dbWirePathShape_point_get $piece]
                    lappend shapes [list $via [$point x] [$point y]]
                } else {
                    lappend shapes [list [$shape getTechLayer] $sx1 $sy1 $sx2 $sy2]
                }
                if {$inside} {
                    set inside 0
                    foreach window $windows {
                        lassign $window wx1 wy1 wx2 wy2
                        if {$wx1 <= $sx1 && $sx2 <= $wx2 && $wy1 <= $sy1 && $sy2 <= $wy2} {
                            set inside 1
                            break
                        }
                    }
                }
            }
        }
        if {$near || $inside} {
            lappend own [$net getName]
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            odb::dbSBox_create $swire {*}$shape STRIPE
        }
        set guides [net_guides $net]
        set wire [$net getWire]
        puts $channel [list [$net getName] [$wire count] [$wire getId] $guides]
        $wire detach
        $net clearGuides
        $net setSpecial
        incr held
    }
    close $channel
    foreach name $names {
        if {$name ni $own} {
            puts "ECO hold: marker net $name has no wiring of its own"
        }
    }
    puts "ECO hold kept the wiring of [llength $own] nets at or within $around_um um of the markers as their own and held $held: $own"
    return $own
}

if {$step eq "round"} {
    set round    $::env(ECO_HOLD_ROUND)
    set previous [expr {$round - 1}]
    set base     $previous
    set last     0
    lassign [hold_check $round] markers names
    if {[llength $markers] > 0} {
        if {$round >= 3 && [llength $markers] >= [llength [lindex [hold_check $previous] 0]]} {
            set base [expr {$previous - 1}]
            lassign [hold_check $previous] markers names
            set last 1
        } elseif {$round > 4} {
            set last 1
        }
    }
    load_design 5_eco_hold_$base.odb 5_eco.sdc
    source flow/lcor_top/setup.tcl
    source flow/lcor_top/eco_lib.tcl
    set_propagated_clock [all_clocks]
    set held $::env(RESULTS_DIR)/5_eco_hold_held_$base.txt
    if {[file exists $held]} {
        eco_release $held
    }
    if {[llength $markers] > 0 && !$last} {
        puts "ECO hold round $base left [llength $markers] markers on nets: $names"
        hold_around $markers $names $::env(RESULTS_DIR)/5_eco_hold_held_$round.txt
        eco_route hold_$round
        exit
    }
    if {![design_is_routed]} {
        error "eco_hold.tcl: nets are left unrouted"
    }
    set channel [open $::env(REPORTS_DIR)/5_eco_hold_markers.rpt w]
    foreach box $markers {
        puts $channel "marker $box"
    }
    puts $channel "nets $names"
    close $channel
    if {[llength $markers] > 0} {
        puts "ECO hold result: round $base, with [llength $markers] markers of the router's check left for sign-off (5_eco_hold_markers.rpt)"
    } else {
        puts "ECO hold result: round $base, and the router's check finds no marker"
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/5_eco_hold.odb
    file copy -force $::env(RESULTS_DIR)/5_eco.sdc $::env(RESULTS_DIR)/5_eco_hold.sdc
    define_process_corner -ext_model_index 0 X
    eco_extract hold_after
    eco_violations hold_after
    exit
}

if {$step ne "repair"} {
    error "eco_hold.tcl: ECO_HOLD_STEP is '$step', not extract, repair, check or round"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

load_design 5_eco.odb 5_eco.sdc
source flow/lcor_top/setup.tcl
source flow/lcor_top/eco_lib.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
if {[routed_nets] == 0} {
    error "eco_hold.tcl: 5_eco.odb is not routed"
}
set start [clock seconds]
remove_fillers

source flow/lcor_top/layer_rc.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
eco_violations hold_before

lassign [eco_snapshot] places pins

# The ECO's round 1 routes every net again, the clock's too, so the clock
# loads that its sizing judged change once more (run top-route-10: tile
# pins up to 343.5 ps at SS against 356.3 ps foreseen, and the strip 42.9
# ps after the reference against 40 ps). The strip's branch buffer is
# therefore sized again here on this extraction, among the sizes of
# eco_clock.tcl, to keep every window of the specification's sections 7
# and 7.1 furthest inside its limit. It shifts the whole strip against the
# tiles and changes only its own two nets, which are routed again with
# every other net held; the H-tree keeps its sizes, since its nets would
# change again if routed again.
source flow/lcor_top/eco_clock.tcl
proc eco_hold_strip_clock {} {
    set midpoints [eco_clock_midpoints]
    set name clk_strip_buffer
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_hold.tcl: no $name"
    }
    lassign [eco_clock::boundary_flops] launching capturing
    set master [[$inst getMaster] getName]
    set choice $master
    set best ""
    foreach size [concat $master [eco_clock::candidates $inst]] {
        replace_cell $name $size
        set figures [eco_clock::figures [top::block_clock_latencies lcor_tile] \
                         [eco_clock::strip_summary $launching $capturing] {slow 0.0 fast 0.0} $midpoints]
        set value [eco_clock::score $figures]
        puts [format "ECO hold clock: %s at %s, score %.3f: %s" $name $size $value [eco_clock::describe $figures]]
        if {$best eq "" || $value < $best - 0.002} {
            set best  $value
            set choice $size
        }
    }
    replace_cell $name $choice
    puts "ECO hold clock: $name $master to $choice"
}
eco_hold_strip_clock
# The sizing leaves nets marked for a new estimate (EST-0104, eco.tcl).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# scan_en is held constant in both sign-off modes (eco.tcl).
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
puts "ECO hold repair margin: $hold_margin ps"

# Only new and resized cells are legalised (eco_lib.tcl).
eco_legalise $places

# ------------------------------------------------------------------------------
# Changed nets, routed with every other net held
# ------------------------------------------------------------------------------

lassign [eco_changes $places $pins "ECO hold"] changed_cells changed
if {[dict size $changed] == 0} {
    file delete $held_file
    orfs_write_db $::env(RESULTS_DIR)/5_eco_hold_1.odb
    puts "ECO hold: no net changed, nothing routed"
    exit
}

eco_guides $changed "ECO hold"
set pin_boxes [eco_pin_boxes $changed_cells]
set freed [eco_hold [boxes_to_bins $pin_boxes] {} {} $held_file]
puts "ECO hold round: [dict size $changed] changed nets and [llength $freed] freed nets to route"
eco_route hold_1
puts [format "ECO hold took %d min" [expr {([clock seconds] - $start) / 60}]]
