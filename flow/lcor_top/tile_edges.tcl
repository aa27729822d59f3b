# ==============================================================================
# tile_edges.tcl : V6 obstructions along the tiles' edges
# ==============================================================================

# The tile's abstract obstructs M1 to M6 over its whole outline and leaves
# the cut layer V6 free, since the top's M7 straps reach the tile's M6
# supply pins through it. In runs top-route-3 to top-route-6 the detailed
# router dropped a net from an M7 track just inside a tile's west edge
# (x = 179.344 um against the edge at 179.28 um) to M6 in the channel, and
# the VIA67's M6 enclosure then lay in the tile's M6 obstruction: an M6
# short at the tile's edge. A band of V6 obstruction inside each edge of
# every tile bars such a drop wherever it would fall, on all four edges.
# The tile's supply straps on M6 start 1.08 um inside its west and east
# edges and 1.449 um above its south edge, so a band of 1.08 um leaves
# every supply via free.
set tile_edge_band_um 1.08

# Obstructions on V6 in a band inside each edge of every instance of the
# tile. Nothing is added where the block already holds V6 obstructions
# over the tiles' edges. Returns the number of obstructions added.
proc tile_edge_cut_blockages {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set layer [$tech findLayer V6]
    if {$layer eq "NULL"} {
        error "tile_edges.tcl: no layer V6 in the technology"
    }
    set band [expr {round($::tile_edge_band_um * [$block getDbUnitsPerMicron])}]

    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lcor_tile"} {
            lappend tiles $inst
        }
    }
    if {[llength $tiles] == 0} {
        error "tile_edges.tcl: no instance of lcor_tile in the block"
    }

    set existing 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer} {
            incr existing
        }
    }
    if {$existing == 4 * [llength $tiles]} {
        puts "Tile edges: $existing V6 obstructions already in the block"
        return 0
    } elseif {$existing != 0} {
        error "tile_edges.tcl: $existing V6 obstructions in the block, expected none or [expr {4 * [llength $tiles]}]"
    }

    set added 0
    foreach inst $tiles {
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        foreach rect [list [list $x1 $y1 [expr {$x1 + $band}] $y2] \
                           [list [expr {$x2 - $band}] $y1 $x2 $y2] \
                           [list $x1 $y1 $x2 [expr {$y1 + $band}]] \
                           [list $x1 [expr {$y2 - $band}] $x2 $y2]] {
            odb::dbObstruction_create $block $layer {*}$rect
            incr added
        }
    }
    puts "Tile edges: $added V6 obstructions, $::tile_edge_band_um um wide, inside the edges of [llength $tiles] tiles"
    return $added
}
