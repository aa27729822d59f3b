# ==============================================================================
# report_top_clock.tcl : top clock latencies against the tree's windows
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lcor_top/clock_setup.tcl

set source_odb $::env(TOP_CLOCK_ODB)

# ------------------------------------------------------------------------------
# Limits of the specification, in ps
# ------------------------------------------------------------------------------

# The windows and the tile register latency (clock_windows.tcl)
source flow/lcor_top/clock_windows.tcl
set limits $clock_windows::limits

# A stricter limit may be given for one run, as {corner figure ps} entries.
if {[info exists ::env(TOP_CLOCK_LIMITS)]} {
    foreach limit $::env(TOP_CLOCK_LIMITS) {
        lassign $limit corner figure bound
        set index [lsearch -exact [lmap entry $limits {lrange $entry 0 1}] [list $corner $figure]]
        if {$index < 0 || $bound > [lindex $limits $index 2]} {
            error "TOP_CLOCK_LIMITS entry {$limit} names no limit or loosens one"
        }
        lset limits $index 2 $bound
    }
}

proc limit {corner figure} {
    foreach entry $::limits {
        if {[lrange $entry 0 1] eq [list $corner $figure]} {
            return [lindex $entry 2]
        }
    }
    return ""
}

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
    set spef $::env(RESULTS_DIR)/[file rootname [file tail $source_odb]]_clock.spef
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
# Tile's own register latency
# ------------------------------------------------------------------------------

set tile_midpoint [dict create]
foreach {corner variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
    lassign [clock_windows::tile_register_latency $::env($variable)] library early late midpoint
    dict set tile_midpoint $corner $midpoint
    puts [format "%-5s tile register latency %.1f to %.1f ps from %s, midpoint %.1f ps" \
              $corner $early $late $library $midpoint]
}

# ------------------------------------------------------------------------------
# Strip flops at the tile boundary
# ------------------------------------------------------------------------------

# Strip flops that launch into each tile's inputs and that capture from its
# outputs, and the tiles of the first row beside the strip.
set boundary   [clock_windows::boundary_flops]
set first_row  [dict get $boundary first_row]
set upper_rows [dict get $boundary upper_rows]
set launching  [dict get $boundary launching]
set capturing  [dict get $boundary capturing]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set tiles [top::block_clock_latencies lcor_tile]
set srams [top::block_clock_latencies fakeram7_128x64]
set strip [top::register_clock_latencies]

puts "Clock tree of [file tail $source_odb], $parasitics parasitics, latencies from the clock pin"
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

set failures {}
proc judge {corner figure value {where ""}} {
    set bound [limit $corner $figure]
    set verdict [expr {$value <= $bound ? "PASS" : "FAIL"}]
    puts [format "%s %-5s %-23s %6.1f ps, limit %s ps%s" $verdict $corner $figure $value $bound $where]
    if {$verdict eq "FAIL"} {
        lappend ::failures [format "%s %s %.1f ps, limit %s ps" $corner $figure $value $bound]
    }
}

foreach corner {slow fast} {
    set pins [dict get $tiles $corner]
    lassign [top::latency_range $pins] low mean high
    set reference [expr {($low + $high) / 2.0 + [dict get $tile_midpoint $corner]}]
    puts [format "%-5s reference %.1f ps (tile pins' centre %.1f ps)" $corner $reference [expr {($low + $high) / 2.0}]]

    if {[limit $corner tile_insertion] ne ""} {
        judge $corner tile_insertion $high
    }
    judge $corner tile_spread [expr {$high - $low}]

    # whole strip
    set offsets [lmap latency [dict values [dict get $strip $corner]] {expr {$latency - $reference}}]
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest   [tcl::mathfunc::max {*}$offsets]
    set outside [llength [lmap offset $offsets {
        expr {$offset < -[limit $corner strip_early] || $offset > [limit $corner strip_late] ? 1 : [continue]}
    }]]
    puts [format "%-5s strip flops %d, %d outside %+.0f to %+.0f ps" $corner [llength $offsets] $outside \
              -[limit $corner strip_early] [limit $corner strip_late]]
    judge $corner strip_early [expr {-$earliest}]
    judge $corner strip_late  $latest

    # boundary flops against their own tiles
    foreach {figure role sign rows} {
        launch_early_first_row launching -1 first_row
        capture_late           capturing  1 {first_row upper_rows}
    } {
        if {[limit $corner $figure] eq ""} continue
        set worst ""
        set flops [dict create]
        set outside [dict create]
        set tiles_judged [concat {*}[lmap row $rows {set $row}]]
        dict for {tile cells} [set $role] {
            if {$tile ni $tiles_judged} continue
            set tile_reference [expr {[dict get $pins $tile/clk] + [dict get $tile_midpoint $corner]}]
            foreach cell $cells {
                if {![dict exists $strip $corner $cell/CLK]} continue
                set value [expr {$sign * ([dict get $strip $corner $cell/CLK] - $tile_reference)}]
                dict set flops $cell 1
                if {$worst eq "" || $value > [lindex $worst 0]} {
                    set worst [list $value $cell $tile]
                }
                if {$value > [limit $corner $figure] &&
                    (![dict exists $outside $cell] || $value > [lindex [dict get $outside $cell] 0])} {
                    dict set outside $cell [list $value $tile]
                }
            }
        }
        if {![dict size $flops]} {
            error "no strip flop is $role at a tile's pins"
        }
        puts [format "%-5s %s flops %d at %d tiles, %d outside their window" $corner $role \
                  [dict size $flops] [llength $tiles_judged] [dict size $outside]]
        set ranked [lsort -real -decreasing -index 1 [lmap {cell entry} $outside {list $cell {*}$entry}]]
        foreach entry [lrange $ranked 0 9] {
            lassign $entry cell value tile
            puts [format "      %6.1f ps  %s at %s" $value $cell $tile]
        }
        lassign $worst value cell tile
        judge $corner $figure $value " ($cell at $tile)"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS top clock tree"
