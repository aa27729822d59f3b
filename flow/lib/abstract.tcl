# =============================================================================
# abstract.tcl : the abstract of a hardened level and its check
# =============================================================================

# Only the views sessions source this file, so a change here rebuilds the
# views and not the stages before them.

# write_abstract_lef -bloat_occupied_layers blocks the occupied box on each
# layer, which leaves the die's edge outside the core free. A parent then
# routes into that strip, 1.08 um wide beside the tile's supply straps, and
# the detailed router left shorts there on M6 (run top-route-3). Each routing
# layer up to top_layer is blocked over the whole die instead; the pins on
# the edge stay under the obstruction, as they did on the south edge before.
proc obstruct_die {lef_file top_layer} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set outline [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                 [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel

  set kept {}
  set section ""
  set replace 0
  set layers 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set section obstruction
    } elseif {[regexp {^  END} $line]} {
      set section ""
      set replace 0
    } elseif {$section eq "obstruction" && [regexp {LAYER (\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "obstruct_die: layer $name of $lef_file is not in the technology"
      }
      set level [$layer getRoutingLevel]
      set replace [expr {$level > 0 && $level <= $top_level}]
      lappend kept $line
      if {$replace} {
        lappend kept $outline
        incr layers
      }
      continue
    }
    if {$replace && [regexp {^\s*(RECT|POLYGON)} $line]} {
      continue
    }
    lappend kept $line
  }
  if {$layers != $top_level} {
    error "obstruct_die: $layers routing layers in the obstruction of $lef_file, expected $top_level"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "Abstract: $layers routing layers blocked over the die"
}

# The abstract of the current block in lef_file has the die's size, every
# pin on top_layer or below, supply pins on top_layer alone, and an
# obstruction over the whole die on each routing layer up to top_layer.
proc check_abstract {lef_file top_layer} {
  puts "Abstract check"
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]

  set problems {}
  set size ""
  set section ""
  set use signal
  set layer ""
  set supply_shapes 0
  set covered {}
  set channel [open $lef_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^  PIN (\S+)} $line -> name]} {
      set section pin
      set use signal
    } elseif {[regexp {^  OBS} $line]} {
      set section obstruction
    } elseif {[regexp {^  END} $line]} {
      set section ""
    } elseif {[regexp {USE (POWER|GROUND)} $line]} {
      set use supply
    } elseif {[regexp {LAYER (\S+)} $line -> layer]} {
    } elseif {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$section eq "pin" && $use eq "supply"} {
        incr supply_shapes
        if {$layer ne $top_layer} {
          lappend problems "supply pin $name on $layer"
        }
      } elseif {$section eq "pin" && ($level == 0 || $level > $top_level)} {
        lappend problems "pin $name on $layer"
      } elseif {$section eq "obstruction" &&
                round($x0 * $dbu) <= [$die xMin] && round($y0 * $dbu) <= [$die yMin] &&
                round($x1 * $dbu) >= [$die xMax] && round($y1 * $dbu) >= [$die yMax]} {
        lappend covered $layer
      }
    }
  }
  close $channel

  if {$size eq ""} {
    lappend problems "no SIZE"
  } elseif {round([lindex $size 0] * $dbu) != [$die dx] || round([lindex $size 1] * $dbu) != [$die dy]} {
    lappend problems "size [join $size { x }] differs from the die"
  }
  if {$supply_shapes == 0} {
    lappend problems "no supply pin shapes"
  }
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level > 0 && $level <= $top_level && [$layer getName] ni $covered} {
      lappend problems "no obstruction over the die on [$layer getName]"
    }
  }

  if {[llength $problems]} {
    set problems [lsort -unique $problems]
    error "abstract $lef_file has [llength $problems] faults, first: [join [lrange $problems 0 9] {; }]"
  }
  puts "  $supply_shapes supply pin shapes on $top_layer, die blocked up to $top_layer"
}
