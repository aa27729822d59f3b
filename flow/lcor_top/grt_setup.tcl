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
