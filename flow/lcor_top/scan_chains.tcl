# ==============================================================================
# scan_chains.tcl : top scan chains through strip and tiles
# ==============================================================================

source flow/lcor_top/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tiles by column and row
# ------------------------------------------------------------------------------

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lcor_tile"} {
        lappend tiles $inst
    }
}
set columns [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] xMin}]]
set rows    [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
set tile_at [dict create]
foreach tile $tiles {
    set box [$tile getBBox]
    dict set tile_at [lsearch $columns [$box xMin]],[lsearch $rows [$box yMin]] $tile
}

set chain_count       [llength $top::scan_chains]
set chains_per_column [expr {$chain_count / [llength $columns]}]
set rows_per_chain    [expr {[llength $rows] / $chains_per_column}]
if {$chains_per_column * [llength $columns] != $chain_count ||
    $rows_per_chain * $chains_per_column != [llength $rows]} {
    error "scan_chains.tcl: $chain_count chains do not divide [llength $columns] columns of [llength $rows] rows"
}

# ------------------------------------------------------------------------------
# Strip flops, west to east
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![regexp $top::scan_pattern [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_chains.tcl: [$inst getName] is stitched already"
    }
    lappend flops [list [lindex [instance_centre $inst] 0] [$inst getName] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -index 1 $flops]] {lindex $entry 2}]
set count [llength $flops]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Removes the tie cell that holds a pin's net, with the net, once the pin
# has left it and nothing else is on it.
proc remove_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Removes what drives an output port's net: the buffers between the port and
# a tie cell, and the tie cell.
proc clear_port_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} return
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            error "scan_chains.tcl: [$net getName] is driven by [$driver getName] ($master)"
        }
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
            odb::dbNet_destroy $input
            return
        }
        set net $input
    }
}

proc name_base {name} {
    return [string map {\\ {} [ _ ] {}} $name]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set strip [expr {round($top::scan_strip_width * $dbu)}]
set y_row [[$block getCoreArea] yMin]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $top::scan_chains $chain] in_name out_name
    set in_port  [$block findBTerm $in_name]
    set out_port [$block findBTerm $out_name]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_chains.tcl: scan port $in_name or $out_name is missing"
    }
    set in_box  [$in_port getBBox]
    set out_box [$out_port getBBox]

    set column [expr {$chain / $chains_per_column}]
    set first_row [expr {($chain % $chains_per_column) * $rows_per_chain}]
    set chain_tiles {}
    for {set row $first_row} {$row < $first_row + $rows_per_chain} {incr row} {
        lappend chain_tiles [dict get $tile_at $column,$row]
    }
    set x_column [lindex [instance_centre [lindex $chain_tiles 0]] 0]

    # An eighth of the strip's flops, from west to east, ordered towards the
    # chain's tile column.
    set first [expr {$chain * $count / $chain_count}]
    set last  [expr {($chain + 1) * $count / $chain_count - 1}]
    set order [order_in_strips [lrange $flops $first $last] $x_column $strip]

    # input buffer
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block [name_base $in_name]]
        $in_port connect $in_net
    }
    if {[llength [$in_net getITerms]]} {
        error "scan_chains.tcl: scan input $in_name drives logic already"
    }
    set in_base [name_base $in_name]
    set tail [odb::dbNet_create $block "${in_base}_buffered"]
    place_buffer "${in_base}_buffer" $top::scan_port_buffer $in_net $tail [$in_box xMin] $y_row

    # strip flops
    set point [list [$in_box xMin] [$in_box yMin]]
    set wire 0
    foreach flop $order {
        set wire  [expr {$wire + [manhattan $point [instance_centre $flop]]}]
        set point [instance_centre $flop]
        [$flop findITerm SI] connect $tail
        set output [$flop findITerm QN]
        set tail [$output getNet]
        if {$tail eq "NULL"} {
            set tail [odb::dbNet_create $block "[name_base [$flop getName]]_scan"]
            $output connect $tail
        }
    }

    # Tile chains, from the south. Every chain ends in a tile, so none ends
    # on the reset synchronizer's first stage.
    foreach tile $chain_tiles {
        foreach pins $top::tile_chains {
            lassign $pins tile_in tile_out
            set input [$tile findITerm $tile_in]
            set tie_net [$input getNet]
            if {$tie_net ne "NULL"} {
                $input disconnect
                remove_tie $tie_net
            }
            $input connect $tail
            set pin_box [$input getBBox]
            set pin_point [list [$pin_box xMin] [$pin_box yMin]]
            set wire  [expr {$wire + [manhattan $point $pin_point]}]
            set point $pin_point

            set output [$tile findITerm $tile_out]
            set tail [$output getNet]
            if {$tail eq "NULL"} {
                set tail [odb::dbNet_create $block "[name_base [$tile getName]]_[name_base $tile_out]"]
                $output connect $tail
            }
        }
    }

    # output buffer, in place of the tie that the RTL puts there
    set out_net [$out_port getNet]
    clear_port_driver $out_net
    set out_base [name_base $out_name]
    place_buffer "${out_base}_buffer" $top::scan_port_buffer $tail $out_net [$out_box xMin] $y_row
    set wire [expr {$wire + [manhattan $point [list [$out_box xMin] [$out_box yMin]]]}]

    puts [format "Scan chain %s to %s: %d strip flops, %d tile chains, %.0f um between them" \
              $in_name $out_name [llength $order] [expr {[llength $chain_tiles] * [llength $top::tile_chains]}] \
              [expr {$wire / double($dbu)}]]
}
