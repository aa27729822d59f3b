# =============================================================================
# fold_derates.tcl : on-chip derates folded into a timing model's checks
# =============================================================================

# write_timing_model times a level without the on-chip derates of its
# constraints. A parent applies its own cell derates to the model's delay
# arcs (clock to output), so those come out derated there, but not to the
# model's setup and hold constraints. The level's own derates on the path
# from an input pin to its registers, and on the clock path to them, are
# then lost: the tile's rst_n setup constraint at SS was 168.2 ps in the
# model and 190.1 ps in the flat timing of both netlists (run top-route-7).
#
# Only the views sessions source this file, so a change here rebuilds the
# views and not the stages before them.

# Every input's required times of the timed design, as a dict from port name
# to {setup_rise setup_fall hold_rise hold_fall}, in ps. The setup required
# time is the latest arrival at the port that still meets setup, arrival plus
# slack; the hold one is the earliest that still meets hold, arrival less
# slack. A side that no check times, such as hold under a false path, is
# left empty; a port with neither side timed gets no entry.
proc input_required_times {clock_port} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq $clock_port} continue
    set pin [sta::get_port_pin_error port $port]
    set times {}
    foreach {side sign} {max 1 min -1} {
      set pair {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack   [get_property $pin slack_${side}_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $slack] ||
            abs($arrival) > 1e20 || abs($slack) > 1e20} {
          set pair {}
          break
        }
        lappend pair [expr {$arrival + $sign * $slack}]
      }
      if {![llength $pair]} {
        set pair {{} {}}
      }
      lappend times {*}$pair
    }
    if {[join $times ""] ne ""} {
      dict set found $name $times
    }
  }
  return $found
}

# The margin that the derates add to each input's setup and hold constraint:
# the required times with the derates of the constraints, and again with the
# derates taken off, which leaves the design underated for the rest of the
# session. Returns a dict from port name to {setup_rise setup_fall hold_rise
# hold_fall}, each 0 or more, or empty where no check times that side.
proc derate_margins {clock_port} {
  set derated [input_required_times $clock_port]
  unset_timing_derate
  set underated [input_required_times $clock_port]
  if {[dict size $derated] != [dict size $underated]} {
    error "fold_derates: [dict size $derated] inputs timed with derates, [dict size $underated] without"
  }
  if {![dict size $derated]} {
    error "fold_derates: no input of the design has a timed path"
  }
  set margins [dict create]
  dict for {name times} $derated {
    if {![dict exists $underated $name]} {
      error "fold_derates: input $name is timed only with derates"
    }
    # Derates make setup's required time earlier and hold's later.
    set margin {}
    foreach derated_time $times underated_time [dict get $underated $name] sign {-1 -1 1 1} {
      if {($derated_time eq "") != ($underated_time eq "")} {
        error "fold_derates: input $name is timed on one side only with derates"
      }
      if {$derated_time eq ""} {
        lappend margin ""
        continue
      }
      set value [expr {$sign * ($derated_time - $underated_time)}]
      if {$value < -0.5} {
        error "fold_derates: the derates make input $name easier by [format %.1f [expr {-$value}]] ps"
      }
      lappend margin [expr {max($value, 0.0)}]
    }
    dict set margins $name $margin
  }
  return $margins
}

# Adds the margins to the setup_rising and hold_rising constraints of a
# Liberty file written by write_timing_model, in place. Each margin is in the
# file's time unit, which must be 1ps. Each margin must find exactly one
# constraint table for its pin, check and edge.
proc fold_derate_margins {liberty_file margins} {
  set channel [open $liberty_file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "fold_derates: $liberty_file is not in ps"
  }

  set pin ""
  set type ""
  set group ""
  set changed [dict create]
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> value]} {
      set type $value
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      set group $edge
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values] && $group ne ""} {
      set index [expr {($type eq "hold_rising" ? 2 : 0) + ($group eq "fall" ? 1 : 0)}]
      if {[dict exists $margins $pin] && $type in {setup_rising hold_rising} &&
          [lindex [dict get $margins $pin] $index] ne ""} {
        set margin [lindex [dict get $margins $pin] $index]
        set numbers [lmap value [split $values ,] {
          format %.5f [expr {[string trim $value] + $margin}]
        }]
        set line "${indent}values(\"[join $numbers ,]\");"
        dict incr changed "$pin $type $group"
      }
      set group ""
    } elseif {[regexp {values\(} $line] && $group ne ""} {
      error "fold_derates: a constraint table of pin $pin in $liberty_file spans lines, which this script does not read"
    }
    lappend lines $line
  }

  dict for {pin margin} $margins {
    foreach type {setup_rising hold_rising} {
      foreach group {rise fall} {
        set index [expr {($type eq "hold_rising" ? 2 : 0) + ($group eq "fall" ? 1 : 0)}]
        if {[lindex $margin $index] eq ""} continue
        if {![dict exists $changed "$pin $type $group"]} {
          error "fold_derates: input $pin has no $type $group constraint in $liberty_file"
        }
        if {[dict get $changed "$pin $type $group"] != 1} {
          error "fold_derates: input $pin has [dict get $changed "$pin $type $group"] $type $group constraints in $liberty_file"
        }
      }
    }
  }

  set channel [open $liberty_file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  return [dict size $changed]
}

# Folds the design's derates into the constraints of the model just written,
# and reports the largest margins. Leaves the design underated.
proc fold_derates {liberty_file clock_port} {
  set margins [derate_margins $clock_port]
  set count [fold_derate_margins $liberty_file $margins]
  set worst {0 "" 0 ""}
  dict for {name margin} $margins {
    set setup [tcl::mathfunc::max 0 {*}[lsearch -all -inline -not [lrange $margin 0 1] {}]]
    set hold  [tcl::mathfunc::max 0 {*}[lsearch -all -inline -not [lrange $margin 2 3] {}]]
    if {$setup > [lindex $worst 0]} { lset worst 0 $setup; lset worst 1 $name }
    if {$hold  > [lindex $worst 2]} { lset worst 2 $hold;  lset worst 3 $name }
  }
  puts [format "Derates folded into %d constraints of %d inputs of %s: setup up to +%.1f ps (%s), hold up to +%.1f ps (%s)" \
          $count [dict size $margins] [file tail $liberty_file] {*}$worst]
}
