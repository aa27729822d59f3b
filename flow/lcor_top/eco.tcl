# ==============================================================================
# eco.tcl : timing and slew ECO on the routed top, against extracted parasitics
# ==============================================================================

# The routed top is extracted, and its slew, setup and hold misses are
# repaired against the extracted parasitics, which global routing's estimate
# understates on long data nets (up to 410 ps of slew against 180 ps
# estimated). Only new, resized and moved cells are placed again, and only
# the nets on their pins lose their wires and are routed again. The fillers
# follow, as in the flow's fill step.
#
# This is a trial outside the flow (make lcor_top-eco), which writes
# TOP_ECO_ODB. Its one run made the top worse: see the record of run
# top-route-2 under runs/. That run also split the wide clock leaves, which
# the clock tree stage now does itself.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source flow/lcor_top/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[routed_nets] == 0} {
    error "eco.tcl: 5_2_route.odb is not routed"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The flow's extraction rules have one corner, so both corners read the same
# SPEF, as the flow's final report does.
define_process_corner -ext_model_index 0 X

proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/eco_$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {stage} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set slews [sta::max_slew_violation_count]
    set caps  [sta::max_capacitance_violation_count]
    puts [format "ECO %-7s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, %d slew and %d capacitance misses" \
              $stage $setup $tns $hold $slews $caps]
}

eco_extract before
eco_report before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every cell's master and place before the repair, to find what it changed.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Hold is repaired with 20 ps of margin: sign-off's FF hold on the scan_in
# paths read 8.6 ps worse than this session's on the first routed top.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 20

# Cells that the repair left alone are locked, so that legalising moves only
# the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# The nets on every new, resized or moved cell lose their wires.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
puts "ECO: $changed cells new, resized or moved, [dict size $nets] nets on their pins"

# This router does not keep the wires of a net that it is given a guide for,
# and the incremental global route gives every net a guide: with the old
# wires in place, its first pass on the top met 850,000 markers at 40%.
# Every signal wire is therefore taken out, and the whole top is routed
# again from the new guides.
set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "ECO: wires of $wires nets taken out"

# A failing step prints its whole Tcl trace before the run stops.
proc eco_step {script} {
    if {[catch {uplevel 1 $script} message options]} {
        puts "ECO step failed: $script\n[dict get $options -errorinfo]"
        return -options $options $message
    }
}

eco_step {global_route -end_incremental}

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

eco_step {source flow/lcor_top/route_setup.tcl}
eco_step {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log {*}$::env(DETAILED_ROUTE_ARGS)}

set markers 0
set channel [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
puts "ECO: $markers router markers after routing"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_extract after
eco_report after

orfs_write_db $::env(TOP_ECO_ODB)
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc [file rootname $::env(TOP_ECO_ODB)].sdc
