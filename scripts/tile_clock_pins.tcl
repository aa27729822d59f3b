# ==============================================================================
# tile_clock_pins.tcl : clock arrival at each tile's clock pin, one stage
# ==============================================================================

# Measures how much of the hold lost at the tiles' inputs between global and
# detailed routing lies in the clock to the tile pins. For the stage named in
# TILE_PINS_STAGE it prints the early and late arrival of the clock's rising
# edge at every tile's clock pin at both corners, and the worst hold path
# into the tiles with its clock paths expanded.
#   5_1_grt : parasitics from the global routes, with the flow's scaled
#             layer values (layer_rc.tcl), as the global routing stage reads
#   5_route : parasitics extracted from the routed top (TILE_PINS_SPEF,
#             the ECO stage's extraction of 5_route.odb)
# Run through the flow's make as:
#   make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=scripts/tile_clock_pins.tcl

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TILE_PINS_STAGE)
load_design $stage.odb $stage.sdc
source flow/lcor_top/setup.tcl
source flow/lib/clock.tcl

if {$stage eq "5_1_grt"} {
    if {![grt::have_routes]} {
        error "tile_clock_pins.tcl: 5_1_grt.odb has no global routes"
    }
    source flow/lcor_top/layer_rc.tcl
    estimate_parasitics -global_routing
} elseif {$stage eq "5_route"} {
    set spef $::env(TILE_PINS_SPEF)
    if {![file exists $spef]} {
        error "tile_clock_pins.tcl: no extraction $spef"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
} else {
    error "tile_clock_pins.tcl: stage $stage is neither 5_1_grt nor 5_route"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "lcor_tile"} continue
    set name [$inst getName]
    set pin [sta::find_pin "$name/clk"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "tile_clock_pins.tcl: no pin $name/clk"
    }
    set arrivals [clock_arrivals clk $pin]
    if {[dict size $arrivals] != [llength $::env(CORNERS)]} {
        error "tile_clock_pins.tcl: $name/clk has arrivals at [dict keys $arrivals] only"
    }
    set line [format "Tile clock pin %-6s %-18s" $stage $name]
    foreach corner $::env(CORNERS) {
        lassign [dict get $arrivals $corner] early late
        append line [format "  %s early %6.1f late %6.1f" $corner $early $late]
    }
    puts $line
    incr tiles
}
if {$tiles != 16} {
    error "tile_clock_pins.tcl: $tiles tiles, 16 expected"
}

report_checks -path_delay min -to [get_pins g_tile*/*] -format full_clock_expanded \
    -group_path_count 3 -digits 1
