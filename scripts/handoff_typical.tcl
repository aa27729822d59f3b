# ==============================================================================
# handoff_typical.tcl : typical model, parasitics and leakage of a level
# ==============================================================================

source flow/lib/report.tcl
source flow/lib/clock.tcl

set level      $::env(HANDOFF_LEVEL)
set source_odb $::env(HANDOFF_ODB)
set out_dir    $::env(HANDOFF_DIR)
set model      $out_dir/${level}_typical.lib

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------

# The top's SRAM has one view, the typical one, which the slow and fast
# models use as well.
set libraries $::env(TC_NLDM_LIB_FILES)
if {$level eq "lcor_top"} {
    lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $::env(HANDOFF_TILE_TYPICAL)
}
foreach library $libraries {
    read_liberty $library
}
read_db $source_odb
if {[routed_nets] == 0} {
    error "handoff_typical.tcl: [file tail $source_odb] is not routed"
}

# ------------------------------------------------------------------------------
# Top model
# ------------------------------------------------------------------------------

# The tile's typical model and parasitics come from the tile's own views.
# The top's are written here as in the slow and fast sessions, without the
# input drive, because write_timing_model counts the driving cell into
# every arc.
if {$level eq "lcor_top"} {
    source flow/lcor_top/setup.tcl
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
    set ::clock_tree_built [clock_tree_built clk]
    read_sdc flow/lcor_top/lcor_top.sdc
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_dir/lcor_top_typical.spef
    read_spef $out_dir/lcor_top_typical.spef
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    puts [format "Views of %s at typical: %d routed nets" [file tail $source_odb] [routed_nets]]
    write_timing_model -library_name lcor_top_typical -cell_name lcor_top $model
}

# ------------------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------------------

# write_timing_model gives the model no power, so the level's leakage at TT
# goes into its typical model. The top's figure counts each tile by the
# leakage that the tile's own typical model carries.
sta::redirect_string_begin
report_power -digits 6
set power [sta::redirect_string_end]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    error "handoff_typical.tcl: report_power could not be read"
}
set total_pw [expr {$leakage * 1e12}]

# Leakage of every instance of a master, in pW
proc leakage_of {master} {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $cells]} {
        return 0.0
    }
    sta::redirect_string_begin
    report_power -instances $cells -digits 6
    set rows [sta::redirect_string_end]
    set sum 0.0
    set count 0
    foreach {line internal switching leakage total name} \
        [regexp -all -inline -line {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $rows] {
        if {[string is double -strict $leakage]} {
            set sum [expr {$sum + $leakage * 1e12}]
            incr count
        }
    }
    if {$count != [llength $cells]} {
        error "handoff_typical.tcl: $count of [llength $cells] $master rows read from report_power"
    }
    return $sum
}

if {$level eq "lcor_top"} {
    set tiles_pw [leakage_of lcor_tile]
    if {$tiles_pw <= 0} {
        error "handoff_typical.tcl: the tiles' typical model carries no leakage"
    }
    puts [format "Leakage of the tiles at TT: %.0f pW, by the tile's typical model" $tiles_pw]
    puts [format "Leakage of the SRAMs at TT: %.0f pW, by their typical view" [leakage_of fakeram7_128x64]]
}
puts [format "Leakage of %s at TT: %.0f pW" $level $total_pw]

set channel [open $model]
set text [read $channel]
close $channel
set cell_line "\n  cell (\"$level\") \{\n"
set at [string first $cell_line $text]
if {$at < 0} {
    error "handoff_typical.tcl: no cell $level in $model"
}
set at [expr {$at + [string length $cell_line]}]
set text "[string range $text 0 [expr {$at - 1}]]    cell_leakage_power : [format %.1f $total_pw];\n[string range $text $at end]"
set channel [open $model w]
puts -nonewline $channel $text
close $channel
