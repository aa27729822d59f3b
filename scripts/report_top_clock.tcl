# ==============================================================================
# report_top_clock.tcl : top clock latencies to the tiles and the strip
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lib/clock.tcl

set source_odb $::env(TOP_CLOCK_ODB)

# Tile clock pins at the slow corner: latest arrival and spread, in ps.
set tile_insertion_limit 380
set tile_spread_limit    20

# ------------------------------------------------------------------------------
# Design at both corners
# ------------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $source_odb

if {![clock_tree_built clk]} {
    error "[file tail $source_odb] has no clock tree"
}
set ::clock_tree_built 1
read_sdc flow/lcor_top/lcor_top.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
if {[routed_nets] > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $source_odb]_clock.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    file delete $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------------------

# Arrival at the first cell that the clock port drives, by corner, so that
# the outside driver is left out as in register_latencies.
set source [dict create]
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [get_pins -of_objects [get_nets [$port_net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    dict for {corner times} [clock_arrivals clk $pin] {
        if {![dict exists $source $corner] || [lindex $times 1] < [lindex [dict get $source $corner] 1]} {
            dict set source $corner $times
        }
    }
}

# Each pin's latency is taken midway between its early and late arrival.
proc pin_latencies {pins source} {
    set found [dict create]
    foreach pin $pins {
        dict for {corner times} [clock_arrivals clk $pin] {
            lassign [dict get $source $corner] port_early port_late
            lassign $times early late
            dict set found $corner [get_full_name $pin] \
                [expr {(($early - $port_early) + ($late - $port_late)) / 2.0}]
        }
    }
    return $found
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}[dict values $values]]
    set high [tcl::mathfunc::max {*}[dict values $values]]
    return [list $low $high [expr {$high - $low}]]
}

set tile_pins {}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lcor_tile"} {
        lappend tile_pins [get_pins [top::plain_name $inst]/clk]
    } elseif {$master eq "fakeram7_128x64"} {
        lappend sram_pins [get_pins [top::plain_name $inst]/clk]
    }
}
set tiles [pin_latencies $tile_pins $source]
set srams [pin_latencies $sram_pins $source]
set registers [register_latencies clk clk]

puts "Clock tree of [file tail $source_odb], $parasitics parasitics"
set failures {}
foreach corner {slow fast} {
    lassign [spread [dict get $tiles $corner]] low high width
    puts [format "%-5s tile clock pins  %3d  %6.1f to %6.1f ps, spread %5.1f ps" $corner \
              [dict size [dict get $tiles $corner]] $low $high $width]
    if {$corner eq "slow"} {
        if {$high > $tile_insertion_limit} {
            lappend failures [format "tile insertion %.1f ps at %s, limit %d ps" $high $corner $tile_insertion_limit]
        }
        if {$width > $tile_spread_limit} {
            lappend failures [format "tile spread %.1f ps at %s, limit %d ps" $width $corner $tile_spread_limit]
        }
    }
    lassign [spread [dict get $srams $corner]] low high width
    puts [format "%-5s SRAM clock pins  %3d  %6.1f to %6.1f ps, spread %5.1f ps" $corner \
              [dict size [dict get $srams $corner]] $low $high $width]
    set strip [dict map {pin times} [dict get $registers $corner] {
        expr {([lindex $times 0] + [lindex $times 1]) / 2.0}}]
    lassign [spread $strip] low high width
    puts [format "%-5s strip registers %5d  %6.1f to %6.1f ps, spread %5.1f ps" $corner \
              [dict size $strip] $low $high $width]
    dict for {pin latency} [dict get $tiles $corner] {
        puts [format "      %-28s %6.1f ps" $pin $latency]
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS top clock tree"
