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

if {$open_inputs == $flops - [llength $plain]} {
  puts "NOT CHECKED scan_chains: the chains are not stitched yet (every SI is open), so their count is not checked"
} else {
  set chains 0
  set visited 0
  foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    while {1} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [[[$iterm getInst] findITerm QN] getNet]
          incr length
        }
      }
      if {$next eq "NULL"} break
      set net $next
    }
    set ends [lmap end [$net getBTerms] {string match "scan_out*" [$end getName]}]
    if {$length && 1 in $ends} {
      incr chains
      incr visited $length
    }
  }
  verdict scan_chains [expr {$chains == 2 && $visited == $flops}] \
    "$chains chains from scan_in to scan_out through $visited of $flops flops"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
