# =============================================================================
# checks.tcl : flow checks that stop a stage on failure
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# OpenSTA only warns when a name in a constraint matches nothing. While the
# script runs, such a warning is raised as an error instead.
proc strict_names {script} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "constraint names nothing: $message"
    }
    ::sta::sta_warn_lenient $id $message
  }
  catch {uplevel 1 $script} result options
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  return -options $options $result
}

# Unconstrained endpoints, unclocked registers, ports without delays,
# combinational loops and clock conflicts. Pins in open_pins (full names) are
# inputs that are still unconnected on purpose, such as scan inputs before
# the chains are stitched: they are counted and left out.
proc check_constraints {{open_pins {}}} {
  puts "Constraint check"
  set open [dict create]
  foreach pin $open_pins {
    dict set open $pin 1
  }
  set failures 0
  foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $problem 0]
    set objects [lrange $problem 1 end]
    set left {}
    foreach object $objects {
      if {![dict exists $open $object]} {
        lappend left $object
      }
    }
    set skipped [expr {[llength $objects] - [llength $left]}]
    if {$skipped} {
      puts "  $skipped open pins left out: $message"
    }
    if {[llength $left] || ![llength $objects]} {
      puts "  $message"
      foreach object [lrange $left 0 19] {
        puts "    $object"
      }
      incr failures
    }
  }
  if {$failures} {
    error "check_setup found paths or ports that the constraints leave out"
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply pin of every instance is on a net of its kind, and each supply
# net passes check_power_grid. Before detailed placement, -floorplanning
# leaves out the instances that are not on their rows yet.
proc check_supplies {{mode ""}} {
  puts "Supply check"
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not on a supply net, first [lrange $loose 0 9]"
  }

  set options [expr {$mode eq "-floorplanning" ? "-floorplanning" : ""}]
  set supplies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      error "supply net [$net getName] fails check_power_grid: $message"
    }
  }
  if {$supplies == 0} {
    error "the design has no supply net"
  }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Every block instance lies placed inside the core, on the manufacturing grid
# and clear of every other block.
proc check_macros {} {
  puts "Macro check"
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "  [llength $macros] macros legal"
}

# Every instance is placed, and the detailed placer finds no violation.
proc check_legal_placement {} {
  puts "Placement check"
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    error "$unplaced instances are not placed"
  }
  check_placement -verbose
}
