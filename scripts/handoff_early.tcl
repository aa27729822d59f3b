# ==============================================================================
# handoff_early.tcl : early timing model of a level at one corner
# ==============================================================================

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# ------------------------------------------------------------------------------
# Late model from the level's own views script
# ------------------------------------------------------------------------------

# The level's views script is run as it stands, so that the early model
# comes from the same timer state as the late model in the hand-off folder.
array set view_prefix {
    lcor_top  TOP
    lcor_tile TILE
}
set prefix      $view_prefix($level)
set session_dir $::env(HANDOFF_SESSION_DIR)
set ::env(${prefix}_VIEW_CORNER) $corner
set ::env(${prefix}_VIEW_ODB)    $::env(HANDOFF_ODB)
set ::env(${prefix}_VIEW_DIR)    $session_dir
file mkdir $session_dir
source flow/$level/views.tcl

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The hand-off notes fill in the library comment, so it is left out of the
# comparison.
proc without_comment {text} {
    regsub -line {^\s*comment\s*:.*$} $text {} text
    return $text
}

set late_model $::env(HANDOFF_DIR)/${level}_$corner.lib
set model_text [read_text $session_dir/${level}_$corner.lib]
if {[without_comment $model_text] ne [without_comment [read_text $late_model]]} {
    error "handoff_early.tcl: [file tail $late_model] differs from the model written here, so it is not from this database"
}

# ------------------------------------------------------------------------------
# Earliest and latest arrival at each output
# ------------------------------------------------------------------------------

# write_timing_model times the outputs without derates and without the
# output load, so both are taken off here as well.
unset_timing_derate
set_load 0 [all_outputs]

proc arrival_of {port side edge} {
    set pin [sta::get_port_pin_error port [get_ports $port]]
    set value [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        error "handoff_early.tcl: no $side $edge arrival at $port"
    }
    return $value
}

proc arrivals {side} {
    # The arrival properties need a timed design, and crash the timer without.
    sta::worst_slack_cmd max
    set figures {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            dict set figures $name $edge [arrival_of $name $side $edge]
        }
    }
    return $figures
}

set latest [arrivals max]

# Top outputs that a tile drives, scan_out among them, leave through the
# tile's own clock-to-output arcs, so the top's earliest paths are timed
# with the tile's early model. Read after linking, it serves the min side
# alone, which the latest arrivals confirm.
if {$level eq "lcor_top"} {
    read_liberty -min $::env(HANDOFF_TILE_EARLY)
    sta::delays_invalid
    dict for {name edges} [arrivals max] {
        dict for {edge value} $edges {
            if {abs($value - [dict get $latest $name $edge]) > 0.01} {
                error "handoff_early.tcl: the tile's early model moved the latest $edge arrival at $name"
            }
        }
    }
}

set earliest [arrivals min]

# ------------------------------------------------------------------------------
# Early model
# ------------------------------------------------------------------------------

# Each clock-to-output table is moved down by the spread between the
# output's latest and earliest arrival for its edge. The load axis keeps
# the writer's shape, which the two paths share through the output driver.
set lines {}
set port ""
set clocked 0
set table ""
set arcs 0
set tables 0
set spreads {}
foreach line [split $model_text "\n"] {
    if {[regexp {^library \((\S+)\)} $line -> name]} {
        set line "library (${name}_early) \{"
    } elseif {[regexp {^    pin\("([^"]+)"\)} $line -> port]} {
        set clocked 0
    } elseif {[regexp {^      timing\(\)} $line]} {
        set clocked 0
    } elseif {[regexp {timing_type : (rising|falling)_edge;} $line]} {
        set clocked 1
        incr arcs
        if {[dict exists $spreads $port]} {
            error "handoff_early.tcl: $port has more than one clock-to-output arc, which one arrival cannot split"
        }
        foreach edge {rise fall} {
            set spread [expr {[dict get $latest $port $edge] - [dict get $earliest $port $edge]}]
            if {$spread < 0} {
                error "handoff_early.tcl: earliest $edge arrival at $port is later than the latest"
            }
            dict set spreads $port $edge $spread
        }
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set table $edge
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        set spread [dict get $spreads $port $table]
        set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $spread}]}]
        set line "$head[join $moved ,]$tail"
        set table ""
        incr tables
    }
    lappend lines $line
}

set outputs [llength [all_outputs]]
if {$arcs != $outputs || [dict size $spreads] != $outputs || $tables != 2 * $outputs} {
    error "handoff_early.tcl: $arcs clock-to-output arcs and $tables delay tables for $outputs outputs"
}

set early_model $::env(HANDOFF_DIR)/${level}_${corner}_early.lib
set channel [open $early_model w]
puts -nonewline $channel [join $lines "\n"]
close $channel

set widest [tcl::mathfunc::max {*}[concat {*}[lmap {port edges} $spreads {dict values $edges}]]]
puts [format "Early model of %s at %s: %d outputs, earliest arrival up to %.1f ps ahead of the latest" \
          $level $corner $outputs $widest]
