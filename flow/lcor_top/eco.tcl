# ==============================================================================
# eco.tcl : timing ECO on the routed top, changed nets rerouted
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/lcor_top/setup.tcl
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
# of global routing. The extraction rules have one corner, so both timing
# corners read the same SPEF, as in the flow's final report.
source flow/lcor_top/layer_rc.tcl
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X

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

eco_extract before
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

global_route -start_incremental

repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 5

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

global_route -end_incremental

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

# Signal pins of the changed cells, bloated by one M2 pitch, in 2 um bins.
# A kept net with wiring on M1 to M3 over such a pin would block its access
# for good, so it is routed again instead.
set bin 2000
set pin_bins [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x1 [expr {[$box xMin] - 36}]
        set y1 [expr {[$box yMin] - 36}]
        set x2 [expr {[$box xMax] + 36}]
        set y2 [expr {[$box yMax] + 36}]
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                dict lappend pin_bins $bx,$by [list $x1 $y1 $x2 $y2]
            }
        }
    }
}

proc over_changed_pin {x1 y1 x2 y2} {
    global bin pin_bins
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![dict exists $pin_bins $bx,$by]} continue
            foreach box [dict get $pin_bins $bx,$by] {
                lassign $box px1 py1 px2 py2
                if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The kept wiring is lent to the router as special wiring, which it takes
# as fixed shapes, and the guides of those nets are set aside (DRT-0218).
# Read back as ordinary routed nets, the same wiring shows about 1,170 false
# markers where the router's 7-gcell boxes meet (short M2 stubs between a
# pin via and an M3 via drop out of its check), and its first pass would
# chase them over the whole die.
set itr   [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
set held {}
set released 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes {}
    set blocking 0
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
            if {!$blocking && $low in {M1 M2 M3}} {
                set blocking [over_changed_pin {*}$box]
            }
        }
    }
    if {$blocking} {
        odb::dbWire_destroy [$net getWire]
        dict set changed [$net getName] $net
        incr released
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        odb::dbSBox_create $swire {*}$shape STRIPE
    }
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $net setSpecial
    lappend held $net [[$net getWire] count] $guides
}
puts "ECO kept wiring: [expr {[llength $held] / 3}] nets held as fixed shapes, $released over changed pins routed again"
set channel [open $::env(REPORTS_DIR)/5_eco_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

source flow/lcor_top/route_setup.tcl
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -verbose 1 -drc_report_iter_step 1 -droute_end_iter 16

# The held nets get their own wiring and guides back.
set altered 0
foreach {net count guides} $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach entry $guides {
        lassign $entry layer via_layer box congested connected jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
    }
    if {[$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
        incr altered
    }
}
if {$altered} {
    error "eco.tcl: the router changed the wires of $altered kept nets"
}

set markers 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
if {![design_is_routed]} {
    error "eco.tcl: nets are left unrouted"
}

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_extract after
eco_violations after

puts [format "ECO result: %d nets rerouted, %d router markers, %d min" \
          [dict size $changed] $markers [expr {([clock seconds] - $eco_start) / 60}]]
if {$markers} {
    orfs_write_db $::env(RESULTS_DIR)/5_eco-failed.odb
    error "eco.tcl: $markers router markers left, see [file tail $drc_report]"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_eco.sdc
