# =============================================================================
# floorplan.tcl : outline, fence and pin helpers
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Total area of insts, in um2.
proc instances_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# Area that swap_flops_to_scan will add with the same rules to insts (by
# default all instances), in um2.
proc scan_area_growth {twins {insts ""}} {
  set db [ord::get_db]
  if {$insts eq ""} {
    set insts [[ord::get_db_block] getInsts]
  }
  set growth 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin_name [scan_twin $twins [$master getName]]
    if {$twin_name ne ""} {
      set growth [expr {$growth + [master_area [$db findMaster $twin_name]] - [master_area $master]}]
    }
  }
  return $growth
}

# Widest master among insts after the scan swap, in um.
proc scan_width {twins insts} {
  set db [ord::get_db]
  set width 0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin_name [scan_twin $twins [$master getName]]
    if {$twin_name ne ""} {
      set master [$db findMaster $twin_name]
    }
    set width [expr {max($width, [$master getWidth])}]
  }
  return [expr {$width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centre of an instance in dbu.
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance between two points {x y}.
proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Side of a square that holds area at the utilization in percent, rounded to
# the nearest multiple of grid.
proc square_side {area utilization grid} {
  set side [expr {sqrt($area * 100.0 / $utilization)}]
  return [expr {round($side / $grid) * $grid}]
}

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------

# A fence over box {x0 y0 x1 y1} in um that holds insts. The global placer
# keeps these instances inside and every other instance outside.
proc create_fence {name box insts} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $group
}

# Instances whose names match pattern, sorted into a dict by the value of
# the pattern's first group. The database escapes the brackets of names that
# come from arrays; the pattern sees them plain.
proc instances_by_index {pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
      dict lappend found [scan $index %d] $inst
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Names of the bits of a bus port, from bit first to bit last.
proc bus_bits {port first last} {
  set bits {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# Keeps the pins on the south edge between x_low and x_high in um, in the
# order given.
proc south_pins {names x_low x_high} {
  set_io_pin_constraint -pin_names $names -region bottom:$x_low-$x_high -group -order
}

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------

# A buffer of master named name from from_net to to_net, placed at x y in
# dbu for the detailed placer to legalize.
proc place_buffer {name master from_net to_net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      $iterm connect $from_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $to_net
    }
  }
  return $inst
}
