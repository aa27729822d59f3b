# ==============================================================================
# report_top_clock.tcl : top clock latencies against the tree's targets
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lcor_top/clock_setup.tcl

set source_odb $::env(TOP_CLOCK_ODB)

# Tile clock pins at the slow corner: latest latency and spread, in ps.
# The strip's flops must lie in the same 20 ps window, moved by the tile's
# own register latency.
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
set_wire_rc -clock -layer $top::clock_layer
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

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set tiles [top::block_clock_latencies lcor_tile]
set srams [top::block_clock_latencies fakeram7_128x64]
set strip [top::register_clock_latencies]

puts "Clock tree of [file tail $source_odb], $parasitics parasitics, latencies from the clock pin"
set failures {}
foreach corner {slow fast} {
    foreach {name latencies} [list "tile clock pins" [dict get $tiles $corner] \
                                   "SRAM clock pins" [dict get $srams $corner] \
                                   "strip flops"     [dict get $strip $corner]] {
        lassign [top::latency_range $latencies] low mean high
        puts [format "%-5s %-16s %5d  %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" \
                  $corner $name [dict size $latencies] $low $high $mean [expr {$high - $low}]]
    }
}
foreach corner {slow fast} {
    dict for {pin latency} [dict get $tiles $corner] {
        puts [format "%-5s %-28s %6.1f ps" $corner $pin $latency]
    }
}

lassign [top::latency_range [dict get $tiles slow]] low mean high
if {$high > $tile_insertion_limit} {
    lappend failures [format "tile pin insertion %.1f ps at slow, limit %d ps" $high $tile_insertion_limit]
}
if {$high - $low > $tile_spread_limit} {
    lappend failures [format "tile pin spread %.1f ps at slow, limit %d ps" [expr {$high - $low}] $tile_spread_limit]
}

set window_low  [expr {$mean - $tile_spread_limit / 2.0 + $top::tile_clock_latency}]
set window_high [expr {$mean + $tile_spread_limit / 2.0 + $top::tile_clock_latency}]
set outside 0
dict for {pin latency} [dict get $strip slow] {
    if {$latency < $window_low || $latency > $window_high} {
        incr outside
    }
}
puts [format "slow  strip window %6.1f to %6.1f ps: %d of %d strip flops outside" \
          $window_low $window_high $outside [dict size [dict get $strip slow]]]
if {$outside} {
    lappend failures [format "%d strip flops outside the window %.1f to %.1f ps at slow" $outside $window_low $window_high]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS top clock tree"
