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
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via_layer [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] \
                                [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
                                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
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
        foreach entry $guides {
            lassign $entry layer via_layer x1 y1 x2 y2 congested connected jumper
            set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
                           [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $guide setIsConnectedToTerm $connected
            $guide setIsJumper $jumper
        }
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

proc eco_route {round} {
    pin_access_reset
    source flow/lcor_top/route_setup.tcl
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc_$round.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log \
        -verbose 1 -drc_report_iter_step 1 -droute_end_iter 16
    if {![file exists $::env(REPORTS_DIR)/5_eco_drc_$round.rpt]} {
        error "eco_lib.tcl: the router wrote no marker report in round $round"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_eco_$round.odb
}
