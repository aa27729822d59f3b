# ==============================================================================
# check_top_floorplan.tcl : placed top against its floorplan targets
# ==============================================================================

source flow/lcor_top/setup.tcl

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

# Only taps, buffers and inverters from repair and the clock tree lie in the
# tile array's channels, and no cell lies over a tile.
proc check_tile_keepouts {} {
    set block [ord::get_db_block]
    set tiles [instances_of lcor_tile]
    set array_south [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
    set failures {}
    set channel_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [instance_centre $inst] x y
        foreach tile $tiles {
            set box [$tile getBBox]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                lappend failures "[$inst getName] lies over [$tile getName]"
            }
        }
        if {$y > $array_south && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            lappend failures "[$inst getName] ([$master getName]) lies in a channel between tiles"
        }
        if {$y > $array_south} {
            incr channel_cells
        }
    }
    puts "  $channel_cells buffers and inverters in the channels between tiles"
    return $failures
}

# ------------------------------------------------------------------------------
# Strip units
# ------------------------------------------------------------------------------

# Registers of the strip by the unit that top::register_unit gives them.
proc unit_registers {unit_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![top::is_register $inst]} continue
        if {[regexp $unit_pattern [top::register_unit [top::plain_name $inst]]]} {
            lappend found $inst
        }
    }
    return $found
}

# The collector's registers, all but those of the column merge, lie at the
# strip's east end beside the result pins.
proc check_collector_east {} {
    dict with ::lcor_top_targets {}
    set plan  [lcor_top_plan]
    set core  [[ord::get_db_block] getCoreArea]
    set east  [expr {[um [$core xMax]] - $collector_reach}]
    set north [dict get $plan strip_top]
    set registers [unit_registers {^collector$}]
    if {![llength $registers]} {
        return [list "no collector registers found"]
    }
    set failures {}
    set west_most [um [$core xMax]]
    foreach inst $registers {
        lassign [instance_centre $inst] x y
        set west_most [expr {min($west_most, [um $x])}]
        if {[um $x] < $east || [um $y] > $north} {
            lappend failures [format "%s at (%.1f %.1f) is outside the east end, x >= %.1f and y <= %.1f" \
                                  [top::plain_name $inst] [um $x] [um $y] $east $north]
        }
    }
    puts [format "  %d collector registers, westmost at x %.1f um" [llength $registers] $west_most]
    return $failures
}

# Every crossbar register and clock gate of zone z lies on the strip's north
# edge, under the tile column of zone z.
proc check_crossbar_columns {} {
    dict with ::lcor_top_targets {}
    set plan  [lcor_top_plan]
    set south [expr {[dict get $plan strip_top] - $crossbar_depth}]
    set tile_of_zone [dict create]
    set north [[$::block getCoreArea] yMax]
    foreach tile [instances_of lcor_tile] {
        dict set tile_of_zone [lindex [regexp -all -inline {\d+} [top::plain_name $tile]] end] $tile
        set north [expr {min($north, [[$tile getBBox] yMin])}]
    }
    set failures {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [top::plain_name $inst]
        if {![regexp {^u_crossbar\.g_zone\[(\d+)\]\.} $name -> zone]} continue
        if {![top::is_register $inst]} continue
        incr count
        set tile [dict get $tile_of_zone $zone]
        set box  [$tile getBBox]
        lassign [instance_centre $inst] x y
        if {$x < [$box xMin] || $x > [$box xMax]} {
            lappend failures [format "%s at x %.1f is not under the column of zone %d (%.1f to %.1f)" \
                                  $name [um $x] $zone [um [$box xMin]] [um [$box xMax]]]
        } elseif {[um $y] < $south || $y > $north} {
            lappend failures [format "%s at y %.1f is not on the strip's north edge (%.1f to %.1f)" \
                                  $name [um $y] $south [um $north]]
        }
    }
    if {$count == 0} {
        return [list "no crossbar registers found"]
    }
    puts "  $count crossbar registers and clock gates"
    return $failures
}

# The lane FIFOs' and the decoder's registers lie beside the southwest pins.
proc check_west_units {} {
    dict with ::lcor_top_targets {}
    set plan  [lcor_top_plan]
    set core  [[ord::get_db_block] getCoreArea]
    set east  [expr {[um [$core xMin]] + $west_reach}]
    set north [dict get $plan strip_top]
    set registers [unit_registers {^west$}]
    if {![llength $registers]} {
        return [list "no FIFO or decoder registers found"]
    }
    set failures {}
    set east_most 0.0
    foreach inst $registers {
        lassign [instance_centre $inst] x y
        set east_most [expr {max($east_most, [um $x])}]
        if {[um $x] > $east || [um $y] > $north} {
            lappend failures [format "%s at (%.1f %.1f) is outside the west end, x <= %.1f and y <= %.1f" \
                                  [top::plain_name $inst] [um $x] [um $y] $east $north]
        }
    }
    puts [format "  %d FIFO and decoder registers, eastmost at x %.1f um" [llength $registers] $east_most]
    return $failures
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain pins that a net reaches, directly or through buffers and inverters:
# scan inputs of flops, scan inputs of tiles and scan output ports.
proc scan_terminals {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp $top::scan_pattern $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$master eq "lcor_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list tile $inst $index]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Each chain runs from its scan input to its scan output through strip flops
# and tile chains without a branch, and every scan flop is on exactly one
# chain. The chains hold equal shares of the strip's flops and of the tiles'
# chains, and none ends on the reset synchronizer's first stage.
proc check_scan_chains {} {
    set block [ord::get_db_block]
    set flops [dict create]
    set tile_chains 0
    foreach inst [$block getInsts] {
        if {[regexp $top::scan_pattern [[$inst getMaster] getName]]} {
            dict set flops [$inst getId] 0
        } elseif {[[$inst getMaster] getName] eq "lcor_tile"} {
            incr tile_chains [llength $top::tile_chains]
        }
    }
    set chain_count [llength $top::scan_chains]
    set tiles_each  [expr {$tile_chains / $chain_count}]
    set failures {}
    set lengths {}

    foreach chain $top::scan_chains {
        lassign $chain in_name out_name
        set port [$block findBTerm $in_name]
        if {$port eq "NULL"} {
            lappend failures "no port $in_name"
            continue
        }
        set net   [$port getNet]
        set count 0
        set tiles 0
        set last  $in_name
        set ended ""
        while {$ended eq ""} {
            set next [scan_terminals $net]
            if {[llength $next] != 1} {
                set ended "reaches [llength $next] chain pins after $last"
                break
            }
            lassign [lindex $next 0] kind object index
            switch $kind {
                port {
                    set ended [expr {[$object getName] eq $out_name ? "ok" : "ends at [$object getName]"}]
                }
                flop {
                    if {[dict get $flops [$object getId]]} {
                        set ended "passes [top::plain_name $object] a second time"
                        break
                    }
                    dict set flops [$object getId] 1
                    incr count
                    set last [top::plain_name $object]
                    set net  [[$object findITerm QN] getNet]
                }
                tile {
                    incr tiles
                    set last "[top::plain_name $object]/scan_out\[$index\]"
                    set net  [[$object findITerm "scan_out\[$index\]"] getNet]
                }
            }
        }
        puts [format "  %-12s %5d strip flops, %d tile chains, last %s" $in_name $count $tiles $last]
        if {$ended ne "ok"} {
            lappend failures "chain from $in_name $ended"
            continue
        }
        if {$tiles != $tiles_each} {
            lappend failures "chain from $in_name passes $tiles tile chains, not $tiles_each"
        }
        if {[regexp $top::scan_last_forbidden $last]} {
            lappend failures "chain from $in_name ends on $last"
        }
        lappend lengths $count
    }

    set open 0
    dict for {id on_chain} $flops {
        if {!$on_chain} {
            incr open
        }
    }
    if {$open} {
        lappend failures "$open of [dict size $flops] scan flops are on no chain"
    }
    if {[llength $lengths] == $chain_count &&
        [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend failures "strip flops per chain range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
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
foreach check {check_tile_array check_channels check_tile_keepouts check_srams
               check_collector_east check_crossbar_columns check_west_units
               check_scan_chains check_pins check_layers check_supply_layers
               check_macro_legality} {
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
