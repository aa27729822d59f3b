# ==============================================================================
# strip.tcl : strip unit fences for global placement
# ==============================================================================

source flow/lcor_top/setup.tcl

# Fences hold the strip's units along the data flow during global placement
# only. place_check.tcl removes them, so that repair and clock buffers may
# go anywhere.
#
# The fences take the place of placement blockages, which global placement
# counts in full against the free area of every fence (GPL-0302, then
# GPL-0304). The channels between tiles stay clear without them, because the
# cells that feed or read the tiles are fenced under their columns.

set block [ord::get_db_block]
set plan  [lcor_top_plan]
set core  [dict get $plan core]
dict with ::lcor_top_targets {}

proc um_of {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set row_height [dict get $plan row_height]
set site_width [dict get $plan site_width]
lassign $core core_west core_south core_east core_north
set strip_top  [dict get $plan strip_top]

set cells [top::unit_cells]

# ------------------------------------------------------------------------------
# Column fences
# ------------------------------------------------------------------------------

set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lcor_tile"} {
        lappend columns [um_of [[$inst getBBox] xMin]]
    }
}
set columns    [lsort -real -unique $columns]
set tile_width [dict get $plan tile_width]

set band_area 0.0
for {set column 0} {$column < [llength $columns]} {incr column} {
    set band_area [expr {max($band_area, [top::cells_area [dict get $cells column$column]])}]
}
set band_height [lcor_snap_up [expr {$band_area / $tile_width / $fence_fill}] $row_height]
set band_bottom [lcor_nm [expr {$strip_top - $band_height}]]

for {set column 0} {$column < [llength $columns]} {incr column} {
    set west [lindex $columns $column]
    create_fence strip_column$column [list $west $band_bottom [expr {$west + $tile_width}] $strip_top] \
        [dict get $cells column$column]
}

# ------------------------------------------------------------------------------
# Collector
# ------------------------------------------------------------------------------

set collector_area  [top::cells_area [dict get $cells collector]]
set collector_width [lcor_snap_up [expr {$collector_area / ($band_bottom - $core_south) / $fence_fill}] $site_width]
create_fence strip_collector [list [lcor_nm [expr {$core_east - $collector_width}]] $core_south $core_east $band_bottom] \
    [dict get $cells collector]

# ------------------------------------------------------------------------------
# Lane FIFOs and decoder
# ------------------------------------------------------------------------------

# The strip west of the first SRAM, below the column fence. The area over
# the first SRAM pair stays free for its lookup logic, which is otherwise
# pushed into the channel above.
set sram_west $core_east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set sram_west [expr {min($sram_west, [um_of [[$inst getBBox] xMin]])}]
    }
}
set west_area [top::cells_area [dict get $cells west]]
set west_fill [expr {$west_area / (($sram_west - $core_west) * ($band_bottom - $core_south))}]
if {$west_fill > $fence_fill_max} {
    error [format "strip.tcl: the lane FIFOs and decoder would fill %.0f%% of the strip west of the SRAMs" \
               [expr {100 * $west_fill}]]
}
create_fence strip_west [list $core_west $core_south $sram_west $band_bottom] [dict get $cells west]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

foreach region [$block getRegions] {
    set area 0.0
    set boxes {}
    foreach box [$region getBoundaries] {
        set area [expr {$area + [um_of [$box getDX]] * [um_of [$box getDY]]}]
        lappend boxes [format "(%.3f %.3f) (%.3f %.3f)" [um_of [$box xMin]] [um_of [$box yMin]] \
                           [um_of [$box xMax]] [um_of [$box yMax]]]
    }
    set insts [concat {*}[lmap group [$region getGroups] {$group getInsts}]]
    puts [format "Fence %-16s %5d cells %7.1f um2 in %7.1f um2  %s" [$region getName] [llength $insts] \
              [top::cells_area $insts] $area [join $boxes { }]]
}
