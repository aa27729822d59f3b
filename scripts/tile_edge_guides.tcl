# ==============================================================================
# tile_edge_guides.tcl : global routes that use M6 at the tiles' west and east edges
# ==============================================================================

# Counts the nets whose global route has an M6 guide in a gcell that
# straddles a tile's west or east edge, with the guide wholly within the
# tile's height (a guide in a channel row beside the tile's corner is not
# counted). A drop
# from M7 to M6 in such a gcell is what left the M6 shorts at the tiles'
# edges after detailed routing. Reads the database in TILE_EDGE_ODB, with
# the LEF files in TILE_EDGE_LEFS, and prints the count and the first nets.
#   openroad -no_init -exit scripts/tile_edge_guides.tcl

foreach variable {TILE_EDGE_ODB TILE_EDGE_LEFS} {
    if {![info exists ::env($variable)]} {
        error "tile_edge_guides.tcl: $variable is not set"
    }
}
foreach lef $::env(TILE_EDGE_LEFS) {
    read_lef $lef
}
read_db $::env(TILE_EDGE_ODB)

set block [ord::get_db_block]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "tile_edge_guides.tcl: [file tail $::env(TILE_EDGE_ODB)] has no gcell grid"
}
set xs [$grid getGridX]

# Edges as {x y1 y2}, and the gcell column that holds each
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lcor_tile"} continue
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        lappend edges [list $x [$box yMin] [$box yMax]]
    }
}
if {[llength $edges] != 32} {
    error "tile_edge_guides.tcl: [llength $edges] tile edges, 32 expected"
}

set guides 0
set nets {}
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set net_guides [$net getGuides]
    if {[llength $net_guides] > 0} {
        incr guided
    }
    foreach guide $net_guides {
        if {[[$guide getLayer] getName] ne "M6"} continue
        set box [$guide getBox]
        foreach edge $edges {
            lassign $edge x y1 y2
            if {[$box xMin] < $x && $x < [$box xMax] && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
                incr guides
                lappend nets [$net getName]
                break
            }
        }
    }
}
if {$guided == 0} {
    error "tile_edge_guides.tcl: no net of [file tail $::env(TILE_EDGE_ODB)] has guides"
}
set nets [lsort -unique $nets]
puts [format "Tile edge guides of %s: %d M6 guides of %d nets straddle a tile's west or east edge within its height (%d nets with guides); first: %s" \
          [file tail $::env(TILE_EDGE_ODB)] $guides [llength $nets] $guided [lrange $nets 0 9]]
