# ==============================================================================
# pins.tcl : top-level pin order on the south and east edges
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

proc lcor_bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# clock at the southwest corner, then each lane with its ready, then reset and scan
set south_pins [list clk]
for {set lane 0} {$lane < 4} {incr lane} {
    lappend south_pins "lane_valid\[$lane\]"
    lappend south_pins {*}[lcor_bus_bits lane_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
    lappend south_pins "lane_ready\[$lane\]"
}
lappend south_pins rst_n scan_en
lappend south_pins {*}[lcor_bus_bits scan_in 0 7]
lappend south_pins {*}[lcor_bus_bits scan_out 0 7]

# result stream from the south end of the east edge upwards
set east_pins [list res_tready res_tvalid res_tlast]
lappend east_pins {*}[lcor_bus_bits res_tdata 0 63]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set south_layer  M5
set south_start  2.5
set south_pitch  0.384
set east_layer   M4
set east_start   4.0
set east_pitch   0.48
set pin_depth    0.3

# Pins sit on their layer's tracks: M5 at 0.012 + 0.048 k, M4 at 0.012 + 0.048 k.
proc lcor_on_track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

set x $south_start
foreach pin $south_pins {
    if {[$block findBTerm $pin] eq "NULL"} {
        error "pins.tcl: no port $pin"
    }
    place_pin -pin_name $pin -layer $south_layer -location [list [lcor_on_track $x] 0] \
        -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

set y $east_start
foreach pin $east_pins {
    if {[$block findBTerm $pin] eq "NULL"} {
        error "pins.tcl: no port $pin"
    }
    place_pin -pin_name $pin -layer $east_layer -location [list $die_width [lcor_on_track $y]] \
        -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    set y [expr {$y + $east_pitch}]
}

# every port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
