# ==============================================================================
# strip.tcl : keep strip logic off the tile array
# ==============================================================================

# These are added after the macro placer, which would count them against the
# area left for cells.
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lcor_tile"} {
        lappend tiles $inst
    }
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

foreach tile $tiles {
    set box [$tile getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------------------
# Channels between tiles
# ------------------------------------------------------------------------------

# Global placement otherwise pulls the drain collector's column multiplexers
# into the channels between tile rows, whose few horizontal tracks then
# overflow. Soft blockages keep global placement out, while buffers from
# repair and the clock tree are still legalized there. Regions cannot hold
# strip logic in place instead: with any placement blockage present, global
# placement finds no free area in a region (GPL-0302) and diverges (GPL-0304).
set lefts   {}
set rights  {}
set bottoms {}
set tops    {}
foreach tile $tiles {
    set box [$tile getBBox]
    lappend lefts   [$box xMin]
    lappend rights  [$box xMax]
    lappend bottoms [$box yMin]
    lappend tops    [$box yMax]
}
set lefts   [lsort -integer -unique $lefts]
set rights  [lsort -integer -unique $rights]
set bottoms [lsort -integer -unique $bottoms]
set tops    [lsort -integer -unique $tops]

set array_left   [lindex $lefts 0]
set array_right  [lindex $rights end]
set array_bottom [lindex $bottoms 0]
set array_top    [lindex $tops end]

for {set i 1} {$i < [llength $lefts]} {incr i} {
    set channel [odb::dbBlockage_create $block [lindex $rights [expr {$i - 1}]] $array_bottom \
                     [lindex $lefts $i] $array_top]
    $channel setSoft
}
for {set i 1} {$i < [llength $bottoms]} {incr i} {
    set channel [odb::dbBlockage_create $block $array_left [lindex $tops [expr {$i - 1}]] \
                     $array_right [lindex $bottoms $i]]
    $channel setSoft
}
