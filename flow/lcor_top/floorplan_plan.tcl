# ==============================================================================
# floorplan_plan.tcl : top floorplan sizes from the loaded views
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set ::lcor_top_targets [dict create \
    channel_max      12.0 \
    strip_height     40.0 \
    edge_margin      2.16 \
    west_logic_width 60.0 \
    lookup_width     12.0 \
    tile_columns     4 \
    tile_rows        4 \
    lanes            4 \
    fence_fill       0.45 \
    fence_fill_max   0.6 \
    collector_reach  40.0 \
    west_reach       70.0 \
    crossbar_depth   10.0 \
]

# ------------------------------------------------------------------------------
# Grid helpers
# ------------------------------------------------------------------------------

proc lcor_nm {value} {
    return [expr {round($value * 1000) / 1000.0}]
}

proc lcor_snap_down {value grid} {
    return [lcor_nm [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc lcor_snap_up {value grid} {
    return [lcor_nm [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc lcor_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "no LEF view of $name is loaded"
    }
    return $master
}

proc lcor_um {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Least common multiple of two lengths in database units, in um.
proc lcor_common_grid {first second} {
    set a $first
    set b $second
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return [lcor_um [expr {$first / $a * $second}]]
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# Returns a dict of sizes and origins in um. Tile and SRAM sizes are read from
# their masters, so a new tile LEF moves every coordinate.
proc lcor_top_plan {} {
    set targets $::lcor_top_targets
    dict with targets {}

    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite asap7sc7p5t]
        if {$site ne "NULL"} break
    }
    set site_width  [lcor_um [$site getWidth]]
    set row_height  [lcor_um [$site getHeight]]

    set tile        [lcor_master lcor_tile]
    set tile_width  [lcor_um [$tile getWidth]]
    set tile_height [lcor_um [$tile getHeight]]
    set sram        [lcor_master fakeram7_128x64]
    set sram_width  [lcor_um [$sram getWidth]]
    set sram_height [lcor_um [$sram getHeight]]

    # The tile pitch is a multiple of the site and of the M5 track pitch
    # across, and of the row and of the M4 track pitch up, so that every
    # tile's pins lie on the top's tracks. With the site grid alone, three
    # tile columns had their M5 clock pins off the tracks and the router
    # found no access to them (DRT-0073). The channel is no wider than the
    # target.
    set tech    [[ord::get_db] getTech]
    set grid_x  [lcor_common_grid [$site getWidth]  [[$tech findLayer M5] getPitch]]
    set grid_y  [lcor_common_grid [$site getHeight] [[$tech findLayer M4] getPitch]]
    set pitch_x [lcor_snap_down [expr {$tile_width + $channel_max}] $grid_x]
    set pitch_y [lcor_snap_down [expr {$tile_height + $channel_max}] $grid_y]
    set channel_x [lcor_nm [expr {$pitch_x - $tile_width}]]
    set channel_y [lcor_nm [expr {$pitch_y - $tile_height}]]
    set strip_channel [lcor_snap_down $channel_max $row_height]

    set margin_x  [lcor_snap_up $edge_margin $site_width]
    set margin_y  [lcor_snap_up $edge_margin $row_height]
    set strip     [lcor_nm [expr {round($strip_height / $row_height) * $row_height}]]

    set core_width  [lcor_snap_up [expr {($tile_columns - 1) * $pitch_x + $tile_width}] $site_width]
    set core_height [lcor_snap_up [expr {$strip + $strip_channel + ($tile_rows - 1) * $pitch_y + $tile_height}] $row_height]
    set die_width   [lcor_nm [expr {$core_width + 2 * $margin_x}]]
    set die_height  [lcor_nm [expr {$core_height + 2 * $margin_y}]]

    # tiles in rows from the strip northwards, zone 4 * row + column
    set array_y [lcor_nm [expr {$margin_y + $strip + $strip_channel}]]
    set tiles {}
    for {set row 0} {$row < $tile_rows} {incr row} {
        for {set column 0} {$column < $tile_columns} {incr column} {
            lappend tiles [list [expr {$row * $tile_columns + $column}] \
                [lcor_nm [expr {$margin_x + $column * $pitch_x}]] [lcor_nm [expr {$array_y + $row * $pitch_y}]]]
        }
    }

    # SRAM pairs along the south edge, each pair's pins facing its lookup logic
    set pair_pitch [lcor_snap_up [expr {2 * $sram_width + $lookup_width}] $site_width]
    set odd_offset [lcor_snap_up [expr {$sram_width + $lookup_width}] $site_width]
    set srams {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set x [lcor_nm [expr {$margin_x + [lcor_snap_up $west_logic_width $site_width] + $lane * $pair_pitch}]]
        lappend srams [list $lane even $x $margin_y MY]
        lappend srams [list $lane odd [lcor_nm [expr {$x + $odd_offset}]] $margin_y R0]
    }

    return [dict create \
        site_width  $site_width   row_height  $row_height \
        tile_width  $tile_width   tile_height $tile_height \
        sram_width  $sram_width   sram_height $sram_height \
        pitch_x     $pitch_x      pitch_y     $pitch_y \
        channel_x   $channel_x    channel_y   $channel_y \
        strip_channel $strip_channel \
        margin_x    $margin_x     margin_y    $margin_y \
        strip_top   [lcor_nm [expr {$margin_y + $strip}]] \
        die_width   $die_width    die_height  $die_height \
        core [list $margin_x $margin_y [lcor_nm [expr {$margin_x + $core_width}]] [lcor_nm [expr {$margin_y + $core_height}]]] \
        tiles $tiles \
        srams $srams \
    ]
}
