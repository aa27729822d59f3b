# =============================================================================
# check_tile_floorplan.tcl : placed tile against its floorplan and scan targets
# =============================================================================

source flow/lcor_tile/setup.tcl

set floorplan_odb $::env(TILE_FLOORPLAN_ODB)
set placed_odb    $::env(TILE_PLACED_ODB)
set config_file   [expr {[info exists ::env(TILE_CONFIG)] ? $::env(TILE_CONFIG) : "flow/lcor_tile/config.mk"}]

# The outline is sized to the utilization target within the tolerance. Taps
# and repair buffers may raise the placed figure by placed_growth_limit points.
set utilization_tolerance 1.0
set placed_growth_limit   8.0
set top_layer             M6

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

set settings [dict create]
set channel [open $config_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

# -----------------------------------------------------------------------------
# Floorplan database: outline sized for the scan netlist
# -----------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set census [cell_census $floorplan_block]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set floorplan_utilization [expr {100.0 * [dict get $census area] / $core_area}]
verdict utilization \
  [expr {abs($floorplan_utilization - $tile::utilization) <= $utilization_tolerance}] \
  [format "scan netlist fills %.1f%% of the core at the floorplan, target %s%% +- %.1f" \
     $floorplan_utilization $tile::utilization $utilization_tolerance]

# -----------------------------------------------------------------------------
# Placed database
# -----------------------------------------------------------------------------

read_db $placed_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# outline
verdict square_die [expr {[$die dx] == [$die dy]}] \
  [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
verdict square_core [expr {[$core dx] == [$core dy]}] \
  [format "core %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]

set census [cell_census]
set placed_utilization [core_utilization $census]
verdict placed_utilization \
  [expr {$placed_utilization <= $tile::utilization + $placed_growth_limit}] \
  [format "cells and taps fill %.1f%% of the core after placement, at most %.1f%%" \
     $placed_utilization [expr {$tile::utilization + $placed_growth_limit}]]

# pins
set off_edge {}
set signal_pins 0
set clock_x ""
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set boxes [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$boxes yMin] != [$die yMin]} {
    lappend off_edge [$bterm getName]
  }
  if {[$bterm getName] eq "clk"} {
    set clock_x [expr {([$boxes xMin] + [$boxes xMax]) / 2}]
  }
}
verdict pins_south [expr {[llength $off_edge] == 0}] \
  "$signal_pins signal pins, [llength $off_edge] off the south edge [lrange $off_edge 0 9]"

set die_centre  [expr {([$die xMin] + [$die xMax]) / 2}]
set track_pitch [[$tech findLayer M5] getPitch]
verdict clock_centre \
  [expr {$clock_x ne "" && abs($clock_x - $die_centre) <= $track_pitch}] \
  [expr {$clock_x eq "" ? "no clk pin" : [format "clk %.3f um from the centre of the south edge" \
                                             [um [expr {$clock_x - $die_centre}]]]}]

# routing layers
set limit_level [[$tech findLayer $top_layer] getRoutingLevel]
set flow_top [dict get $settings MAX_ROUTING_LAYER]
set flow_layer [$tech findLayer $flow_top]
verdict flow_top_layer \
  [expr {$flow_layer ne "NULL" && [$flow_layer getRoutingLevel] <= $limit_level}] \
  "MAX_ROUTING_LAYER is $flow_top, limit $top_layer"

set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit_level} {
        lappend high "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
        lappend high "[$net getName] wire on [$layer getName]"
      }
    }
  }
}
verdict layers [expr {[llength $high] == 0}] \
  "[llength $high] pins and supply wires above $top_layer [lrange [lsort -unique $high] 0 9]"

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_pins "[$bterm getName]:[[$box getTechLayer] getName]"
    }
  }
}
set supply_layers [lsort -unique [lmap pin $supply_pins {lindex [split $pin :] 1}]]
verdict supply_pins [expr {[llength $supply_pins] > 0 && $supply_layers eq $top_layer}] \
  "[llength $supply_pins] supply pin shapes on [join $supply_layers {, }]"

# keep-outs: the core margin, and the counter fences
set outside {}
set intruders {}
set strays {}
set fences [dict create]
foreach region [$block getRegions] {
  dict set fences [$region getName] [lindex [$region getBoundaries] 0]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  set group [$inst getGroup]
  set own [expr {$group eq "NULL" ? "" : [[$group getRegion] getName]}]
  dict for {name fence} $fences {
    set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
                      [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
    set overlap [expr {[$box xMin] < [$fence xMax] && [$fence xMin] < [$box xMax] &&
                       [$box yMin] < [$fence yMax] && [$fence yMin] < [$box yMax]}]
    if {$name eq $own && !$inside} {
      lappend strays [$inst getName]
    }
    if {$name ne $own && $overlap && [[$inst getMaster] getType] eq "CORE"} {
      lappend intruders [$inst getName]
    }
  }
}
verdict core_margin [expr {[llength $outside] == 0}] \
  "[llength $outside] instances outside the core [lrange $outside 0 9]"
verdict counter_fences \
  [expr {[dict size $fences] > 0 && [llength $strays] == 0 && [llength $intruders] == 0}] \
  "[dict size $fences] fences, [llength $strays] members outside, [llength $intruders] other cells inside [lrange [concat $strays $intruders] 0 9]"

# scan
set plain {}
set flops 0
set open_inputs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} continue
  incr flops
  if {![regexp $tile::scan_pattern $master]} {
    lappend plain "[$inst getName] ($master)"
  } elseif {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
verdict scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
  "$flops flops, [llength $plain] without scan [lrange $plain 0 9]"

# Each chain runs from scan_in[k] to scan_out[k]. Between two stages it may
# pass buffers and inverters that placement and hold repair added.
proc scan_successors {net} {
  set found {}
  set ports {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $tile::scan_pattern $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $inst $inversions]
        }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return [list $found $ports]
}

set stitched [expr {$flops - [llength $plain] - $open_inputs}]
if {$stitched == 0} {
  verdict scan_chains 0 "the chains are not stitched (every SI is open)"
} else {
  set chains 0
  set visited [dict create]
  set faults {}
  set chain_count [llength $tile::scan_chains]
  foreach pair $tile::scan_chains {
    lassign $pair in_name out_name
    set net [[$block findBTerm $in_name] getNet]
    set length 0
    set inversions 0
    set end ""
    while {1} {
      lassign [scan_successors $net] found ports
      if {[llength $found] == 1} {
        lassign [lindex $found 0] flop steps
        if {[dict exists $visited [$flop getId]]} {
          lappend faults "$in_name meets [$flop getName] twice"
          break
        }
        dict set visited [$flop getId] 1
        incr length
        incr inversions [expr {$steps + 1}]
        set net [[$flop findITerm QN] getNet]
      } elseif {[llength $found] == 0 && [set index [lsearch -exact -index 0 $ports $out_name]] >= 0} {
        lassign [lindex $ports $index] end steps
        incr inversions $steps
        break
      } else {
        lappend faults "$in_name forks or ends after $length flops ([llength $found] scan inputs, ports [lmap port $ports {lindex $port 0}])"
        break
      }
    }
    if {$end eq $out_name && $length > 0} {
      incr chains
      puts [format "  %s to %s: %d flops, %s" $in_name $out_name $length \
              [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
    } elseif {$end ne ""} {
      lappend faults "$in_name ends at $end"
    }
  }
  verdict scan_chains \
    [expr {$chains == $chain_count && [dict size $visited] == $flops && [llength $faults] == 0}] \
    "$chains of $chain_count chains from scan_in to scan_out through [dict size $visited] of $flops flops, $open_inputs scan inputs open [lrange $faults 0 4]"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
