# ==============================================================================
# macro_place.tcl : tile array and code-table SRAMs by query
# ==============================================================================

source flow/lcor_top/floorplan_plan.tcl

set block [ord::get_db_block]
set plan  [lcor_top_plan]

# ------------------------------------------------------------------------------
# Instances by master
# ------------------------------------------------------------------------------

# A tile's zone is the last index in its instance name. An SRAM's lane is the
# first index in its name, and its word parity is the word even or odd there.
set tile_of_zone [dict create]
set sram_of_slot [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set numbers [regexp -all -inline {\d+} $name]
    if {$master eq "lcor_tile"} {
        dict set tile_of_zone [lindex $numbers end] $inst
    } elseif {$master eq "fakeram7_128x64"} {
        if {![regexp -nocase {(even|odd)} $name -> parity]} {
            error "macro_place.tcl: SRAM $name names no word parity"
        }
        dict set sram_of_slot [lindex $numbers 0],[string tolower $parity] $inst
    }
}

if {[dict size $tile_of_zone] != [llength [dict get $plan tiles]]} {
    error "macro_place.tcl: found [dict size $tile_of_zone] tiles with distinct zones"
}
if {[dict size $sram_of_slot] != [llength [dict get $plan srams]]} {
    error "macro_place.tcl: found [dict size $sram_of_slot] SRAMs with distinct lanes and parities"
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# All tiles R0, so their south-edge pins face the strip.
foreach entry [dict get $plan tiles] {
    lassign $entry zone x y
    set inst [dict get $tile_of_zone $zone]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Code-table SRAMs
# ------------------------------------------------------------------------------

# The even SRAM is mirrored so that its left-edge pins face east, towards the
# odd one, with the lane's lookup logic between the two.
foreach entry [dict get $plan srams] {
    lassign $entry lane parity x y orientation
    set inst [dict get $sram_of_slot $lane,$parity]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
