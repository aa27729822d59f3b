# ==============================================================================
# handoff_readback.tcl : the tile abstract in the top's floorplan and route
# ==============================================================================

source flow/lib/abstract.tcl

set floorplan_odb $::env(HANDOFF_FLOORPLAN_ODB)
set routed_odb    $::env(HANDOFF_ROUTED_ODB)
set tile_odb      $::env(HANDOFF_TILE_ODB)
set tile_lef      $::env(HANDOFF_TILE_LEF)

set problems {}

# ------------------------------------------------------------------------------
# Abstract against the tile
# ------------------------------------------------------------------------------

# The abstract is checked against the tile's own routed database, as the
# views session does when it writes it.
read_db $tile_odb
if {[catch {check_abstract $tile_lef M6} message]} {
    lappend problems $message
}

# ------------------------------------------------------------------------------
# Pins as the top sees them
# ------------------------------------------------------------------------------

# Pin shapes of a master, as {pin {layer box ...}} in database units.
proc pin_shapes {master} {
    set shapes [dict create]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] [list [$mterm getSigType] [lsort $boxes]]
    }
    return $shapes
}

proc tile_master {file} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set master [$database findMaster lcor_tile]
    if {$master eq "NULL"} {
        error "no lcor_tile master in $file"
    }
    set block [[$database getChip] getBlock]
    set placed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lcor_tile" && [$inst isPlaced]} {
            incr placed
        }
    }
    return [list $master $placed]
}

# The floorplan read the hand-off abstract, and the routed top was wired to
# the abstract of its own run: every signal pin must lie where the top's
# wires end, and the supplies must be pins on M6 alone.
lassign [tile_master $floorplan_odb] new placed_new
lassign [tile_master $routed_odb] old placed_old
puts [format "Floorplan: %d tiles placed, routed top: %d" $placed_new $placed_old]
if {$placed_new != $placed_old || $placed_new == 0} {
    lappend problems "$placed_new tiles placed in the floorplan, $placed_old in the routed top"
}
if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    lappend problems "abstract is [$new getWidth] x [$new getHeight], the routed top's [$old getWidth] x [$old getHeight]"
}

set new_pins [pin_shapes $new]
set old_pins [pin_shapes $old]
set signal_pins 0
foreach pin [lsort -unique [concat [dict keys $new_pins] [dict keys $old_pins]]] {
    if {![dict exists $new_pins $pin]} {
        lappend problems "pin $pin is missing from the abstract"
        continue
    }
    if {![dict exists $old_pins $pin]} {
        lappend problems "pin $pin of the abstract is not in the routed top"
        continue
    }
    lassign [dict get $new_pins $pin] kind boxes
    if {$kind in {POWER GROUND}} {
        foreach box $boxes {
            if {[lindex $box 0] ne "M6"} {
                lappend problems "supply pin $pin has a shape on [lindex $box 0]"
                break
            }
        }
        continue
    }
    incr signal_pins
    if {$boxes ne [lindex [dict get $old_pins $pin] 1]} {
        lappend problems "pin $pin moved: [lrange $boxes 0 1] against [lrange [lindex [dict get $old_pins $pin] 1] 0 1]"
    }
}
puts "Abstract: $signal_pins signal pins compared with those the routed top was wired to"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "  $problem"
    }
    puts "FAIL tile abstract read back into the top: [llength $problems] problems"
    exit 1
}
puts "PASS tile abstract read back into the top"
