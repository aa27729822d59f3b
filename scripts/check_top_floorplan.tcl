# ==============================================================================
# check_top_floorplan.tcl : placed top against its floorplan targets
# ==============================================================================

source flow/lib/checks.tcl
source flow/lcor_top/floorplan_plan.tcl

read_db $::env(TOP_PLACED_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
dict with ::lcor_top_targets {}

proc um {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Sorted distinct values, merged within 1 nm.
proc distinct {values} {
    set result {}
    foreach value [lsort -real $values] {
        if {![llength $result] || $value - [lindex $result end] > 0.001} {
            lappend result $value
        }
    }
    return $result
}

proc routing_level {layer_name} {
    return [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
}

# ------------------------------------------------------------------------------
# Tile array
# ------------------------------------------------------------------------------

proc check_tile_array {} {
    dict with ::lcor_top_targets {}
    set tiles [instances_of lcor_tile]
    set failures {}
    if {[llength $tiles] != $tile_columns * $tile_rows} {
        return [list "[llength $tiles] tiles, not [expr {$tile_columns * $tile_rows}]"]
    }

    set xs {}
    set ys {}
    set cells [dict create]
    foreach tile $tiles {
        if {[$tile getOrient] ne "R0"} {
            lappend failures "[$tile getName] is [$tile getOrient], not R0"
        }
        set box [$tile getBBox]
        lappend xs [um [$box xMin]]
        lappend ys [um [$box yMin]]
    }
    set columns [distinct $xs]
    set rows    [distinct $ys]
    if {[llength $columns] != $tile_columns || [llength $rows] != $tile_rows} {
        lappend failures "tiles form [llength $columns] columns and [llength $rows] rows"
    }
    foreach tile $tiles {
        set box [$tile getBBox]
        dict set cells [format %.3f [um [$box xMin]]],[format %.3f [um [$box yMin]]] 1
    }
    if {[dict size $cells] != [llength $tiles]} {
        lappend failures "two tiles share a place in the array"
    }
    return $failures
}

proc check_channels {} {
    dict with ::lcor_top_targets {}
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set tiles [instances_of lcor_tile]
    if {![llength $tiles]} {
        return [list "no tiles"]
    }
    set master [[lindex $tiles 0] getMaster]
    set width  [um [$master getWidth]]
    set height [um [$master getHeight]]
    set failures {}

    set columns {}
    set rows {}
    foreach tile $tiles {
        lappend columns [um [[$tile getBBox] xMin]]
        lappend rows    [um [[$tile getBBox] yMin]]
    }
    set columns [distinct $columns]
    set rows    [distinct $rows]

    for {set i 1} {$i < [llength $columns]} {incr i} {
        set gap [expr {[lindex $columns $i] - [lindex $columns [expr {$i - 1}]] - $width}]
        puts [format "  channel between columns %d and %d  %7.3f um" [expr {$i - 1}] $i $gap]
        if {$gap > $channel_max + 0.001 || $gap < 0} {
            lappend failures [format "channel between tile columns %d and %d is %.3f um" [expr {$i - 1}] $i $gap]
        }
    }
    for {set i 1} {$i < [llength $rows]} {incr i} {
        set gap [expr {[lindex $rows $i] - [lindex $rows [expr {$i - 1}]] - $height}]
        puts [format "  channel between rows %d and %d     %7.3f um" [expr {$i - 1}] $i $gap]
        if {$gap > $channel_max + 0.001 || $gap < 0} {
            lappend failures [format "channel between tile rows %d and %d is %.3f um" [expr {$i - 1}] $i $gap]
        }
    }

    # the array spans the core from west to east and ends at its north edge
    set west  [expr {[lindex $columns 0] - [um [$core xMin]]}]
    set east  [expr {[um [$core xMax]] - [lindex $columns end] - $width}]
    set north [expr {[um [$core yMax]] - [lindex $rows end] - $height}]
    foreach {side value} [list west $west east $east north $north] {
        if {$value < -0.001 || $value > 0.5} {
            lappend failures [format "tile array leaves %.3f um of core on the %s side" $value $side]
        }
    }

    # control strip along the south edge, then one channel
    set strip [expr {[lindex $rows 0] - [um [$core yMin]]}]
    puts [format "  strip and its channel              %7.3f um" $strip]
    if {$strip > $strip_height + $channel_max + 0.5 || $strip < $strip_height} {
        lappend failures [format "strip and channel take %.3f um, not %.1f + %.1f" $strip $strip_height $channel_max]
    }
    return $failures
}

proc check_tile_blockages {} {
    set block [ord::get_db_block]
    set failures {}
    foreach tile [instances_of lcor_tile] {
        set box [$tile getBBox]
        set covered 0
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set area [$blockage getBBox]
            if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
                [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend failures "no placement blockage covers [$tile getName]"
        }
    }
    return $failures
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Every SRAM sits on the core's south edge, and the cells that its read data
# reaches, its lane's lookup logic, lie on the side that its pins face. The
# write port is shared by all SRAMs and so is left out.
proc check_srams {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set srams [instances_of fakeram7_128x64]
    set failures {}
    if {[llength $srams] != 8} {
        lappend failures "[llength $srams] SRAMs, not 8"
    }
    foreach sram $srams {
        set name [$sram getName]
        set box  [$sram getBBox]
        if {[$box yMin] != [$core yMin]} {
            lappend failures "$name is not on the core's south edge"
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]

        set pin_x 0.0
        set pins 0
        set cell_x 0.0
        set cells 0
        foreach iterm [$sram getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            if {![$iterm isOutputSignal]} continue
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
            foreach other [[$iterm getNet] getITerms] {
                set inst [$other getInst]
                if {$inst eq $sram || [[$inst getMaster] isBlock]} continue
                set other_box [$inst getBBox]
                set cell_x [expr {$cell_x + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
                incr cells
            }
        }
        if {!$pins || !$cells} {
            lappend failures "$name drives no cell from its read data"
            continue
        }
        set pin_side  [expr {$pin_x / $pins < $centre ? "west" : "east"}]
        set cell_side [expr {$cell_x / $cells < $centre ? "west" : "east"}]
        puts [format "  %-44s %-3s pins %s, logic %s" $name [$sram getOrient] $pin_side $cell_side]
        if {$pin_side ne $cell_side} {
            lappend failures "$name faces its pins $pin_side, its logic lies $cell_side"
        }
    }
    return $failures
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set box   [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    return inside
}

proc check_pins {} {
    set block [ord::get_db_block]
    set failures {}
    set south {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [pin_side $bterm]
        set wanted [expr {[string match res_* $name] ? "east" : "south"}]
        if {$side ne $wanted} {
            lappend failures "$name is on the $side edge, not $wanted"
        }
        if {$side eq "south"} {
            lappend south [list [[$bterm getBBox] xMin] $name]
        }
    }
    set first [lindex [lsort -integer -index 0 $south] 0 1]
    if {$first ne "clk"} {
        lappend failures "the westmost south pin is $first, not clk"
    }
    return $failures
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals on M1 to M7 at the top, tiles on M1 to M6, supplies alone on M8
# and M9.
proc check_layers {} {
    set block [ord::get_db_block]
    set failures {}
    set top_level  [routing_level M7]
    set tile_level [routing_level M6]

    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend failures "pin [$bterm getName] is on [[$box getTechLayer] getName]"
                }
            }
        }
    }

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            lappend failures "signal net [$net getName] has special wiring"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [$wire getShapes]
        foreach shape $shapes {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend failures "signal net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }

    set tile [[ord::get_db] findMaster lcor_tile]
    foreach mterm [$tile getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $tile_level} {
                    lappend failures "tile pin [$mterm getName] is on [$layer getName]"
                }
            }
        }
    }
    foreach box [$tile getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $tile_level} {
            lappend failures "tile obstruction on [$layer getName]"
            break
        }
    }

    # the flow's own limit for signal routing
    set config [open flow/lcor_top/config.mk]
    set text [read $config]
    close $config
    if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer]} {
        lappend failures "flow/lcor_top/config.mk sets no MAX_ROUTING_LAYER"
    } elseif {$max_layer ne "M7"} {
        lappend failures "flow/lcor_top/config.mk routes signals up to $max_layer"
    }
    return $failures
}

proc check_supply_layers {} {
    set block [ord::get_db_block]
    set failures {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend failures "no $net_name net"
            continue
        }
        set layers [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
        foreach layer {M7 M8 M9} {
            if {![dict exists $layers $layer]} {
                lappend failures "$net_name has no straps on $layer"
            }
        }
    }
    return $failures
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc check_macro_legality {} {
    if {[catch {check_macros} message]} {
        return [list $message]
    }
    return {}
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

set failed 0
foreach check {check_tile_array check_channels check_tile_blockages check_srams
               check_pins check_layers check_supply_layers check_macro_legality} {
    puts "$check"
    if {[catch {$check} failures]} {
        set failures [list "could not run: $failures"]
    }
    if {[llength $failures]} {
        incr failed
        foreach failure [lrange $failures 0 19] {
            puts "  FAIL $failure"
        }
        puts "$check FAIL"
    } else {
        puts "$check PASS"
    }
}

if {$failed} {
    puts "top floorplan: $failed checks failed"
    exit 1
}
puts "top floorplan: all checks passed"
