# ==============================================================================
# grt_setup.tcl : layer assignment and repair limits at global routing
# ==============================================================================

# Layer assignment weighs wire resistance, so that long nets leave M2 and
# M3. Without it the strip-to-tile buses ran up to 100 um on M2, and the
# routed top read up to 46 ps less setup slack and 410 ps of slew, against
# 320, where global routing had seen neither.
set ::env(ENABLE_RESISTANCE_AWARE) 1

# Global routing's parasitics take the layer values of layer_rc.tcl, set
# from the extraction of the routed top: capacitance 1.12 and resistance
# 0.91 times the platform's. With them the estimate of run top-route-3's
# global routes read -8.4 ps of setup slack at SS, where sign-off read
# -10.8 ps on the routed layout and the platform's values +21.4 ps.
source flow/lcor_top/layer_rc.tcl

# Slews are held to 180 ps after the clock tree. The extracted capacitance
# of a net runs up to 1.50 times the platform's estimate on 5% of the nets
# of 10 fF or more and 1.64 times on 1% (1.34 and 1.46 times the scaled
# one), mostly buses that run side by side in the strip. Repair at global
# routing keeps 25% of the slew limit in hand on the scaled values, which
# covers the 5% and leaves the rest to the ECO on the routed top. A margin
# of 35% buffered nine times as many nets and had not passed 10,000 of the
# 34,600 nets after 30 minutes, since every buffer is routed again.
set ::env(SLEW_MARGIN)        25
set ::env(CAP_MARGIN)         20
set ::env(SETUP_SLACK_MARGIN) 20

# Slow nets are buffered before global routing
# The tiles' drain outputs drive their buses to the collector with 136 ps
# of slew into 20 fF, and on the scaled values their global routes read up
# to 364 ps at the sink, against 159 ps with the placement estimate. The
# repair at global routing routes every buffer it adds again, and with 25%
# in hand it had not passed these 1,024 nets after 50 minutes. Here, with
# the placement estimate, where a buffer costs no routing, slews are held
# to 120 ps and wires to 60 um. The limit goes back to the Liberty's 320 ps
# afterwards.
estimate_parasitics -placement
set_max_transition 120 [current_design]
repair_design -max_wire_length 60 -slew_margin 10 -cap_margin 10
set_max_transition 320 [current_design]
detailed_placement

# M7 over the tiles
# The tiles now block M1 to M6 over their whole outline, so a net that
# crosses a tile has only M7, and no horizontal layer, until it reaches a
# channel. With a quarter of M7 held back, two such nets were left on
# horizontal edges of no capacity at the east edge of tile 0 (9 overflows
# on M6 after 30 extra iterations). M7 keeps a tenth instead.
set_global_routing_layer_adjustment M7 0.10

# M6 at the tiles' west and east edges
# A gcell (0.57 um) that straddles a tile's west or east edge offers the
# global router M6 capacity from the channel side, so a net may drop from
# M7 to M6 there. The detailed router can place that via only on the few
# M7 tracks between the gcell's outer side and the tile's edge, and where
# other nets held them it used a track just inside the tile, whose VIA67
# then put M6 into the tile's obstruction (runs top-route-3 to top-route-7:
# M6 shorts of the nets 23142, 23143 and 11681 at tiles 2 and 3, where
# every M7 track at the channel's edge was taken from y = 50 to 135 um).
# An M6 obstruction over the channel side of each straddling gcell, along
# the tile's height and clear of the top's M6 supply straps, leaves those
# gcells no M6 for the global router, so that its guides drop to M6 in
# gcells wholly in the channel. A region adjustment of the global router did
# not serve: with regions inside one gcell, or spanning the straddling
# gcell and its neighbour, global routing came out the same to the unit.
# A horizontal M6 wire cannot cross a tile anyway. The global router
# makes its gcell grid only when it starts, so the obstructions use the
# grid that it made in every earlier run (origin 0, step 570 DBU), and
# grt_check.tcl stops the stage if the grid differs.
# The detailed router keeps to the obstructions too, and with them it stayed
# at 107 markers at the tiles' edges (run top-route-8), so grt_check.tcl
# takes them off again before the stage writes its database: they steer the
# global router's guides alone.
namespace eval top {
  variable gcell_origin 0
  variable gcell_step   570
  variable edge_obstructions {}
}

proc top::tile_edge_m6_obstructions {} {
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer M6]
  set step   $top::gcell_step
  set origin $top::gcell_origin
  set added  0
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "grt_setup.tcl: no M6 supply straps in the block"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lcor_tile"} continue
    set box [$inst getBBox]
    foreach {edge outward} [list [$box xMin] -1 [$box xMax] 1] {
      if {($edge - $origin) % $step == 0} {
        error "grt_setup.tcl: a tile edge at x = $edge DBU lies on a gcell edge"
      }
      # Outer side of the gcell that holds the edge, pulled back by one M6
      # spacing (72 DBU) from the top's M6 supply straps that reach into it
      set low [expr {$origin + (($edge - $origin) / $step) * $step}]
      set outer [expr {$outward < 0 ? $low : $low + $step}]
      foreach wire $straps {
        lassign $wire x1 y1 x2 y2
        if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} continue
        if {$outward > 0 && $x1 < $outer && $x2 > $edge} {
          set outer [expr {min($outer, $x1 - 72)}]
        } elseif {$outward < 0 && $x2 > $outer && $x1 < $edge} {
          set outer [expr {max($outer, $x2 + 72)}]
        }
      }
      if {($outer - $edge) * $outward <= 0} {
        error "grt_setup.tcl: no room for an M6 obstruction at the tile edge x = $edge DBU"
      }
      set rect [list [expr {min($outer, $edge)}] [$box yMin] [expr {max($outer, $edge)}] [$box yMax]]
      odb::dbObstruction_create $block $layer {*}$rect
      lappend top::edge_obstructions $rect
      incr added
    }
  }
  if {$added != 32} {
    error "grt_setup.tcl: $added tile edges, 32 expected"
  }
  puts "Global routing: M6 obstructed in the gcells at the west and east edges of 16 tiles"
}
top::tile_edge_m6_obstructions

# Hold at the tiles' inputs
# Routing moves the tiles' clock pins later against the strip's flops than
# the tree's estimate gives: up to 35 ps at SS after the routing of run
# top-route-4, where the south branches of the H-tree extracted at up to
# twice the capacitance of the north ones. There, hold at the tiles' inputs
# fell from +13.5 ps at global routing to -17.8 ps at FF on 75 endpoints,
# all from strip flops into tile pins, and the ECO on the routed top added
# 196 hold buffers, whose rerouting beside held wiring left the router-rule
# markers of runs top-route-4 and top-eco-2. The timing repair at global
# routing therefore asks for tile_hold_extra ps more hold at each tile's
# clock pin, so that those buffers are placed and routed with the rest.
# grt_check.tcl takes it off again before the stage writes its
# constraints, so every later stage and sign-off time the tiles without it.
set ::top_tile_hold_extra 25
set ::top_tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lcor_tile"} continue
  set pin [sta::find_pin "[$inst getName]/clk"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "grt_setup.tcl: the timer finds no pin [$inst getName]/clk"
  }
  lappend ::top_tile_clock_pins $pin
}
if {[llength $::top_tile_clock_pins] != 16} {
  error "grt_setup.tcl: [llength $::top_tile_clock_pins] tile clock pins, 16 expected"
}
set_clock_uncertainty -hold $::top_tile_hold_extra $::top_tile_clock_pins
puts "Hold asked at the tiles' clock pins: $::top_tile_hold_extra ps more on [llength $::top_tile_clock_pins] pins"

# Repair after global routing
# The flow's repair_design leaves the wire length to the resizer's default,
# and each buffer it adds is routed again at once. With the scaled values
# that repair spent over 30 minutes in one block of 1,000 nets. The long
# wires are cut above, so this repair fixes slew and capacitance alone: on
# a global route of this run's tree it buffered 6 nets in 11 seconds.
proc ::repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  log_cmd repair_design -verbose -max_wire_length 1000 \
    -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
