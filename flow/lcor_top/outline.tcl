# ==============================================================================
# outline.tcl : top die and core from the tile's LEF
# ==============================================================================

source flow/lcor_top/floorplan_plan.tcl

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}

set plan [lcor_top_plan]
set die  [list 0 0 [dict get $plan die_width] [dict get $plan die_height]]
set core [dict get $plan core]

set out [open $::env(TOP_OUTLINE) w]
puts $out "export DIE_AREA  = $die"
puts $out "export CORE_AREA = $core"
close $out

puts "tile     [dict get $plan tile_width] x [dict get $plan tile_height] um"
puts "channels [dict get $plan channel_x] x [dict get $plan channel_y] um"
puts "die      $die"
puts "core     $core"
