# ==============================================================================
# check_cells.tcl : cell census, utilization and threshold mix of both levels
# ==============================================================================

source flow/lib/report.tcl

set tile_odb $::env(CELLS_TILE_ODB)
set top_odb  $::env(CELLS_TOP_ODB)

# SLVT may be at most a quarter of the cells, in the block as a whole.
set slvt_limit 25.0

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

proc level_figures {odb} {
    if {![file exists $odb]} {
        error "check_cells.tcl: $odb does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set block  [[$db getChip] getBlock]
    set census [cell_census $block]
    set core   [$block getCoreArea]
    set die    [$block getDieArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set used      [dict get $census area]
    set macro_area 0.0
    set tiles 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
            if {[$master getName] eq "lcor_tile"} {
                incr tiles
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [dict create census $census tiles $tiles \
                die [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
                utilization [expr {100.0 * ($used + $macro_area) / $core_area}] \
                cell_utilization [expr {100.0 * $used / ($core_area - $macro_area)}]]
}

set tile [level_figures $tile_odb]
set top  [level_figures $top_odb]

proc flavour_count {figures flavour} {
    set flavours [dict get $figures census flavours]
    return [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set failures {}
foreach {name figures} [list lcor_tile $tile lcor_top $top] {
    set census [dict get $figures census]
    lassign [dict get $figures die] width height
    puts [format "%-9s die %8.3f x %8.3f um, %7d cells, %9.1f um2 of cells, core %5.1f%% in cells and macros, %5.1f%% outside macros" \
              $name $width $height [dict get $census cells] [dict get $census area] \
              [dict get $figures utilization] [dict get $figures cell_utilization]]
    dict for {flavour count} [dict get $census flavours] {
        puts [format "%-9s   flavour %-3s %7d cells %6.1f%%" $name $flavour $count \
                  [expr {100.0 * $count / [dict get $census cells]}]]
    }
}

set tiles [dict get $top tiles]
if {$tiles == 0} {
    lappend failures "the top holds no lcor_tile"
}
set cells [expr {[dict get $top census cells] + $tiles * [dict get $tile census cells]}]
set slvt  [expr {[flavour_count $top SL] + $tiles * [flavour_count $tile SL]}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "block     %d tiles, %d cells, %d SLVT, %.1f%%, limit %.1f%%" $tiles $cells $slvt $share $slvt_limit]
if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% over %.1f%%" $share $slvt_limit]
}
foreach {name figures} [list lcor_tile $tile lcor_top $top] {
    set level_share [expr {100.0 * [flavour_count $figures SL] / [dict get $figures census cells]}]
    if {$level_share > $slvt_limit} {
        lappend failures [format "%s SLVT share %.1f%% over %.1f%%" $name $level_share $slvt_limit]
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS cells"
