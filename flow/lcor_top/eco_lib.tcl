# ==============================================================================
# eco_lib.tcl : procedures of the ECO sessions on the routed top
# ==============================================================================

# ------------------------------------------------------------------------------
# Parasitics and violations
# ------------------------------------------------------------------------------

# The extraction rules have one corner, so both timing corners read the
# same SPEF, as in the flow's final report.
proc eco_extract {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/5_eco_$stage.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_violations {stage} {
    set setup  [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set setups [sta::endpoint_violation_count max]
    set hold   [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set holds  [sta::endpoint_violation_count min]
    set slews  [sta::max_slew_violation_count]
    set caps   [sta::max_capacitance_violation_count]
    puts [format "ECO %-6s setup %6.1f ps on %d endpoints, TNS %.1f ps, hold %6.1f ps on %d, %d slew and %d capacitance misses" \
              $stage $setup $setups $tns $hold $holds $slews $caps]
    set report $::env(REPORTS_DIR)/5_eco_$stage.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    report_checks -path_delay max -group_path_count 5 >> $report
    report_checks -path_delay min -group_path_count 5 >> $report
}

# ------------------------------------------------------------------------------
# Changes of a repair
# ------------------------------------------------------------------------------

# Masters, places and pins before a repair, to find what it changes. Both
# the ECO stage (eco.tcl) and the hold ECO stage (eco_hold.tcl) use these.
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

# Returns {places pins}: each instance's master, place and orientation, and
# each signal net's pins.
proc eco_snapshot {} {
    set block [ord::get_db_block]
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
    return [list $places $pins]
}

# Only new and resized cells are legalised. Every other cell is locked
# while the legaliser runs, and released afterwards.
proc eco_legalise {places} {
    set block [ord::get_db_block]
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
}

# A net is routed again when its pins changed, or when a cell on it was
# added, resized or moved. Its old wires are taken out. Returns
# {changed_cells changed}, changed as a dict of net name to net.
proc eco_changes {places pins label} {
    set block [ord::get_db_block]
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
    puts "$label changes: [llength $changed_cells] cells added, resized or moved, [dict size $changed] nets on them"
    return [list $changed_cells $changed]
}

# The changed nets get new guides from a global route of those nets alone,
# with the layers of the flow's global routing. The incremental mode of the
# global router is not used: started ahead of the repair, it stopped the
# resizer's setup repair on the first net that it changed (GRT-0703, no
# segment at a pin position), and started after it, it routed only nets
# whose pins had moved to another gcell (33 new nets left without guides).
# Every other net keeps the guides that it had, which are put back if the
# router takes them away.
proc eco_guides {changed label} {
    set block [ord::get_db_block]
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
    puts "$label global route: [dict size $changed] changed nets routed, guides of $restored other nets put back"
}

# Signal pins of the changed cells, bloated by one M2 pitch. A kept net with
# wiring on M1 to M3 over such a pin would block its access for good, so it
# is routed again instead.
proc eco_pin_boxes {changed_cells} {
    set pin_boxes {}
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend pin_boxes [list [expr {[$box xMin] - 36}] [expr {[$box yMin] - 36}] \
                                   [expr {[$box xMax] + 36}] [expr {[$box yMax] + 36}]]
        }
    }
    return $pin_boxes
}

# ------------------------------------------------------------------------------
# Boxes and markers
# ------------------------------------------------------------------------------

# Boxes in 2 um bins, to find the kept wiring over a pin or a marker.
set bin 2000

proc boxes_to_bins {boxes} {
    global bin
    set bins [dict create]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                dict lappend bins $bx,$by $box
            }
        }
    }
    return $bins
}

proc over_box {bins x1 y1 x2 y2} {
    global bin
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach box [dict get $bins $bx,$by] {
                lassign $box px1 py1 px2 py2
                if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Router markers of a report, as boxes in database units bloated by 100 nm,
# and the nets that the report names.
proc read_markers {report} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {[string match net:* $source]} {
                    lappend nets [string map {\\ {}} [string range $source 4 end]]
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
                       $line -> x1 y1 x2 y2]} {
            lappend boxes [list [expr {round($x1 * $dbu) - 100}] [expr {round($y1 * $dbu) - 100}] \
                               [expr {round($x2 * $dbu) + 100}] [expr {round($y2 * $dbu) + 100}]]
        } elseif {[string trim $line] ne "" && ![string match "violation type:*" $line]} {
            error "eco.tcl: unread line in [file tail $report]: $line"
        }
    }
    close $channel
    return [list $boxes [lsort -unique $nets]]
}

# Markers of a report as a list of {type box nets}, the box in database
# units bloated by 100 nm as in read_markers.
proc read_marker_list {report} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set markers {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.*)$} [string trim $line] -> type]} {
            lappend markers [list $type {} {}]
        } elseif {[regexp {srcs:(.*)} $line -> sources]} {
            set names {}
            foreach source [split [string trim $sources]] {
                if {[string match net:* $source]} {
                    lappend names [string map {\\ {}} [string range $source 4 end]]
                }
            }
            lset markers end 2 $names
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
                       $line -> x1 y1 x2 y2]} {
            lset markers end 1 [list [expr {round($x1 * $dbu) - 100}] [expr {round($y1 * $dbu) - 100}] \
                                     [expr {round($x2 * $dbu) + 100}] [expr {round($y2 * $dbu) + 100}]]
        } elseif {[string trim $line] ne ""} {
            error "eco_lib.tcl: unread line in [file tail $report]: $line"
        }
    }
    close $channel
    foreach marker $markers {
        if {[llength [lindex $marker 1]] != 4} {
            error "eco_lib.tcl: a marker of [file tail $report] has no box"
        }
    }
    return $markers
}

# ------------------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------------------

# A net's guides as a list, and the list made into guides again.
proc net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        lappend guides [list [[$guide getLayer] getName] \
                            [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $guides
}

proc set_net_guides {net guides} {
    set tech [ord::get_db_tech]
    foreach entry $guides {
        lassign $entry layer via_layer x1 y1 x2 y2 congested connected jumper
        set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
                       [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
    }
}

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

# Every net with wiring that is not to be freed is lent to the router as
# special wiring, which it takes as fixed shapes, and its guides are set
# aside (DRT-0218). Read back as ordinary routed nets, the same wiring shows
# about 1,170 false markers where the router's 7-gcell boxes meet (short M2
# stubs between a pin via and an M3 via drop out of its check), and its
# first pass would chase them over the whole die. A net is freed, its wires
# taken out and its guides kept, when it has wiring on M1 to M3 over a box
# of pin_bins or on any layer over a box of marker_bins, or when it is
# named in free_names. A held net's wire is detached from it, because the
# router writes every net's wires back and would drop it, and its wire
# count, wire and guides go to held_file, for eco_release in the next
# session.
proc eco_hold {pin_bins marker_bins free_names held_file} {
    set block [ord::get_db_block]
    set itr   [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    set channel [open $held_file w]
    set held  0
    set freed {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set shapes {}
        set free [expr {[$net getName] in $free_names}]
        odb::dbWirePathItr_begin $itr [$net getWire]
        while {[odb::dbWirePathItr_getNextPath $itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $itr $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [odb::dbWirePathShape_point_get $piece]
                    lappend shapes [list $via [$point x] [$point y]]
                    set low [[$via getBottomLayer] getName]
                } else {
                    set layer [$shape getTechLayer]
                    lappend shapes [list $layer {*}$box]
                    set low [$layer getName]
                }
                if {!$free && $low in {M1 M2 M3}} {
                    set free [over_box $pin_bins {*}$box]
                }
                if {!$free} {
                    set free [over_box $marker_bins {*}$box]
                }
            }
        }
        if {$free} {
            odb::dbWire_destroy [$net getWire]
            lappend freed [$net getName]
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
    puts "ECO held $held nets as fixed shapes and freed [llength $freed] more"
    return $freed
}

# For a route of round 1 in which no net is held, the nets that eco_hold
# would free lose their wires and keep their guides, and every other net
# keeps its wiring and guides as its own, so that the router judges and may
# rip up that wiring by all its rules.
proc eco_free {pin_bins marker_bins free_names} {
    set block [ord::get_db_block]
    set itr   [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    set freed {}
    set kept  0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set free [expr {[$net getName] in $free_names}]
        odb::dbWirePathItr_begin $itr [$net getWire]
        while {!$free && [odb::dbWirePathItr_getNextPath $itr $path]} {
            while {!$free && [odb::dbWirePathItr_getNextShape $itr $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set low [[$via getBottomLayer] getName]
                } else {
                    set low [[$shape getTechLayer] getName]
                }
                if {$low in {M1 M2 M3}} {
                    set free [over_box $pin_bins {*}$box]
                }
                if {!$free} {
                    set free [over_box $marker_bins {*}$box]
                }
            }
        }
        if {$free} {
            odb::dbWire_destroy [$net getWire]
            lappend freed [$net getName]
        } else {
            incr kept
        }
    }
    set unguided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    puts "ECO kept the wiring of $kept nets as their own, freed [llength $freed] more; $unguided nets of two pins or more have no guides"
    return $freed
}

# The held nets get their own wiring and guides back. The router must have
# left their wires as they were.
proc eco_release {held_file} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set channel [open $held_file]
    set released 0
    set altered 0
    while {[gets $channel line] >= 0} {
        lassign $line name count wire_id guides
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_lib.tcl: held net $name is not in the database"
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "eco_lib.tcl: the router gave held net $name wires of its own"
        }
        set wire [odb::dbWire_getWire $block $wire_id]
        if {$wire eq "NULL" || [$wire getNet] ne "NULL"} {
            error "eco_lib.tcl: the wire of held net $name is lost"
        }
        $wire attach $net
        set_net_guides $net $guides
        if {[$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
            incr altered
        }
        incr released
    }
    close $channel
    if {$released == 0} {
        error "eco_lib.tcl: [file tail $held_file] holds no net"
    }
    if {$altered} {
        error "eco_lib.tcl: the router changed the wires of $altered held nets"
    }
    puts "ECO released $released held nets"
}

# ------------------------------------------------------------------------------
# Check of the released wiring
# ------------------------------------------------------------------------------

# The router checks the nets that it routes against held wiring as fixed
# shapes, for which it leaves out the corner and end-of-line spacing rules,
# so a round can leave such misses between a routed net and a held one. Once
# the held nets are given back, the router's own check finds them. It checks
# in boxes of 7 gcells, and a shape cut by a box edge reads as a miss of its
# own (over 1,100 false markers on the whole die with the routing gcells of
# 0.57 um). The check therefore runs twice, on gcells of check_um with the
# grid shifted by half a gcell the second time, and only a marker that both
# runs find counts: no box edge lies within half a gcell of it in both. On
# the ECO of run top-route-4 this kept exactly the 84 markers that sign-off
# found, of 288 and 116 in the two runs. The routing gcell grid is put back
# afterwards.
set check_um 3.0

proc gcell_pattern {lines} {
    set count [llength $lines]
    if {$count < 2} {
        error "eco_lib.tcl: the gcell grid has [llength $lines] lines"
    }
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
    for {set index 1} {$index < $count} {incr index} {
        if {[lindex $lines $index] - [lindex $lines [expr {$index - 1}]] != $step} {
            error "eco_lib.tcl: the gcell grid is not uniform at line $index"
        }
    }
    return [list [lindex $lines 0] $count $step]
}

proc eco_check {round} {
    global check_um
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [$block getGCellGrid]
    set xs    [gcell_pattern [$grid getGridX]]
    set ys    [gcell_pattern [$grid getGridY]]
    set step  [expr {round($check_um * [$block getDbUnitsPerMicron])}]
    set found {}
    foreach shift [list 0 [expr {$step / 2}]] {
        $grid resetGrid
        $grid addGridPatternX [expr {[$die xMin] - $shift}] [expr {[$die dx] / $step + 2}] $step
        $grid addGridPatternY [expr {[$die yMin] - $shift}] [expr {[$die dy] / $step + 2}] $step
        set report $::env(REPORTS_DIR)/5_eco_check_${round}_$shift.rpt
        file delete $report
        drt::check_drc -output_file $report
        if {![file exists $report]} {
            error "eco_lib.tcl: the router's check wrote no report in round $round"
        }
        lappend found [read_marker_list $report]
    }
    $grid resetGrid
    $grid addGridPatternX {*}$xs
    $grid addGridPatternY {*}$ys
    foreach category [$block getMarkerCategories] {
        odb::dbMarkerCategory_destroy $category
    }
    lassign $found first second
    set boxes {}
    set nets {}
    foreach marker $first {
        lassign $marker type box names
        lassign $box x1 y1 x2 y2
        foreach other $second {
            lassign $other other_type other_box
            lassign $other_box ox1 oy1 ox2 oy2
            if {$other_type eq $type && $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
                lappend boxes $box
                lappend nets {*}$names
                break
            }
        }
    }
    puts "ECO check before round $round: [llength [lindex $found 0]] and [llength [lindex $found 1]] markers in the two grids, [llength $boxes] in both"
    return [list $boxes [lsort -unique $nets]]
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Pin access of every instance is cleared before the router runs, so that
# it works out all of it again. With the access points of the first route
# left in place, the router crashed while it wrote its own back to the
# database (dbITerm::setAccessPoint, signal 11). The router then routes the
# nets without wires alone and writes its markers, and the held nets are
# given back in the next session.
proc pin_access_reset {} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index < 16} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

proc eco_route {round {iterations 16} {report_step 1}} {
    pin_access_reset
    source flow/lcor_top/route_setup.tcl
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc_$round.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log \
        -verbose 1 -drc_report_iter_step $report_step -droute_end_iter $iterations
    if {![file exists $::env(REPORTS_DIR)/5_eco_drc_$round.rpt]} {
        error "eco_lib.tcl: the router wrote no marker report in round $round"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_eco_$round.odb
}
