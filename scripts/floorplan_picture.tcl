# ==============================================================================
# floorplan_picture.tcl : top instance boxes by unit for the picture
# ==============================================================================

read_db $::env(FLOORPLAN_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# ------------------------------------------------------------------------------
# Units by name
# ------------------------------------------------------------------------------

# Registers, clock gates and macros keep the hierarchy in their names. The
# clock tree's own buffers are named by the tree builder.
proc named_unit {inst} {
    set name   [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {$master eq "lcor_tile"} {
        regexp {^g_tile\[(\d+)\]} $name -> zone
        return "tile $zone"
    }
    if {$master eq "fakeram7_128x64"} {
        regexp {^g_lookup\[(\d+)\]} $name -> lane
        return "sram $lane"
    }
    if {[regexp {^clk|_clock_buffer$} $name]} { return clock }
    if {[regexp {^g_fifo\[}     $name]} { return fifo }
    if {[regexp {^u_decoder\.}  $name]} { return decoder }
    if {[regexp {^g_lookup\[}   $name]} { return lookup }
    if {[regexp {^u_crossbar\.} $name]} { return crossbar }
    if {[regexp {^u_collector\.} $name]} { return collector }
    return ""
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    set unit([$inst getId]) [named_unit $inst]
    lappend cells $inst
}

# ------------------------------------------------------------------------------
# Logic by its loads
# ------------------------------------------------------------------------------

# A logic cell takes the unit that most of its loads belong to, and the pass
# is repeated so that each unit grows back through its cones. Buffers towards
# the tiles and the ports are left over, and take the unit of their drivers.
proc load_units {inst side} {
    global unit
    set found {}
    foreach iterm [$inst getITerms] {
        if {$side eq "output" && ![$iterm isOutputSignal]} continue
        if {$side eq "input" && ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {$side eq "output" && ![$other isInputSignal]} continue
            if {$side eq "input" && ![$other isOutputSignal]} continue
            set id [[$other getInst] getId]
            if {[info exists unit($id)] && $unit($id) ne ""} {
                regsub { \d+$} $unit($id) {} name
                if {$name in {tile sram clock}} continue
                dict incr found $name
            }
        }
    }
    return $found
}

proc most_common {counts} {
    set best ""
    set best_count 0
    dict for {name count} $counts {
        if {$count > $best_count} {
            set best $name
            set best_count $count
        }
    }
    return $best
}

foreach side {output input} {
    for {set pass 0} {$pass < 40} {incr pass} {
        array unset pending
        foreach inst $cells {
            set id [$inst getId]
            if {$unit($id) ne ""} continue
            set choice [most_common [load_units $inst $side]]
            if {$choice ne ""} {
                set pending($id) $choice
            }
        }
        if {![array size pending]} break
        foreach id [array names pending] {
            set unit($id) $pending($id)
        }
    }
}

# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set out [open $::env(FLOORPLAN_BOXES) w]
puts $out [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst $cells {
    set name [expr {$unit([$inst getId]) eq "" ? "other" : $unit([$inst getId])}]
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" [string map {" " _} $name] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# port pins, for the marks of each edge
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [format "pin %.3f %.3f %.3f %.3f" \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
close $out
