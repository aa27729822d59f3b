# ==============================================================================
# eco_clock.tcl : clock balance of the routed top on its extracted loads
# ==============================================================================

# The H-tree is built and balanced on estimated wires. Routed, its legs
# toward the strip and in the east half run in the busier channels and
# carry up to twice the load of their mirrors (26.0 fF against 13.7 fF on
# the second level in run top-route-10), so that the tiles' clock pins
# spread 35.7 ps at SS against the 30 ps of the specification's section 7,
# and the strip flops launching into tile 3 lay 43.2 ps before its own
# reference at FF against 34 ps. The ECO stage therefore sizes the clock
# buffers again on the extracted loads, ahead of its timing repair.
#
# The search moves one buffer at a time to another size of its Vt flavour
# among eco_clock::sizes: one of the 30 H-tree buffers, or the strip's
# branch buffer, which shifts the whole strip. Each move is judged by every
# window of the specification's sections 7 and 7.1 that make
# lcor_top-clock checks, each figure taken as a share of its limit: the
# move that lowers the worst share most is made (the sum of the shares
# breaks ties), no move may make any corner's latest tile pin later than at
# the start, and the search stops when no move gains 0.002. The strip
# branches off the trunk ahead of the H-tree, so its latencies are read
# once at each size of its branch buffer and shifted by their mean change;
# the result is read again in full at the end.
#
# A move keeps the buffer's place; the stage's legalisation then moves a
# resized buffer only where it overlaps, and its nets are routed again
# with the others.

source flow/lcor_top/clock_setup.tcl
source flow/lcor_top/clock_windows.tcl

namespace eval eco_clock {
    variable sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

    # The windows of clock_windows.tcl that the sizing aims at, as a dict
    # from corner,figure to ps. The latest tile pin is held by the search
    # itself.
    variable limits [dict create]
    foreach entry $clock_windows::limits {
        lassign $entry corner figure bound
        if {$figure ne "tile_insertion"} {
            dict set limits $corner,$figure $bound
        }
    }

    # Masters of the same Vt flavour in the size list
    proc candidates {inst} {
        variable sizes
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\S+)$} $master -> size suffix]} {
            error "eco_clock.tcl: [$inst getName] is a $master, not a buffer"
        }
        set found {}
        foreach other $sizes {
            if {$other ne $size && [[ord::get_db] findMaster $other$suffix] ne "NULL"} {
                lappend found $other$suffix
            }
        }
        return $found
    }

    # Clock pins of the strip flops launching into the first row's tiles
    # and capturing from any tile, as dicts from tile to pin names.
    proc boundary_flops {} {
        set boundary [clock_windows::boundary_flops]
        set launching [dict create]
        foreach tile [dict get $boundary first_row] {
            dict set launching $tile [lmap flop [dict get $boundary launching $tile] {string cat $flop /CLK}]
        }
        set capturing [dict map {tile flops} [dict get $boundary capturing] {
            lmap flop $flops {string cat $flop /CLK}
        }]
        return [list $launching $capturing]
    }

    # For each corner, the strip flops' earliest and latest latency, and
    # for each tile the earliest latency of the strip flops launching into
    # it (first row) and the latest of those capturing from it. These are
    # all the strip figures that the windows need, and the H-tree's
    # buffers do not change them, since the strip branches off the trunk
    # ahead of the H-tree.
    proc strip_summary {launching capturing} {
        set strip [top::register_clock_latencies]
        set summary [dict create]
        foreach corner {slow fast} {
            set latencies [dict get $strip $corner]
            set values [dict values $latencies]
            dict set summary $corner range [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            foreach {role set pick} [list launching $launching min capturing $capturing max] {
                dict for {tile pins} $set {
                    set found {}
                    foreach pin $pins {
                        if {[dict exists $latencies $pin]} {
                            lappend found [dict get $latencies $pin]
                        }
                    }
                    if {[llength $found]} {
                        dict set summary $corner $role $tile [tcl::mathfunc::$pick {*}$found]
                    }
                }
            }
        }
        return $summary
    }

    # Every window's figure, from the tile pins' latencies and a strip
    # summary shifted by a delay at each corner, as a dict from
    # corner,figure to ps.
    proc figures {pins summary shift midpoints} {
        set result [dict create]
        foreach corner {slow fast} {
            set tiles [dict get $pins $corner]
            lassign [top::latency_range $tiles] low mean high
            set delta [dict get $shift $corner]
            set midpoint [dict get $midpoints $corner]
            set reference [expr {($low + $high) / 2.0 + $midpoint}]
            lassign [dict get $summary $corner range] early late
            dict set result $corner,tile_latest $high
            dict set result $corner,tile_spread [expr {$high - $low}]
            dict set result $corner,strip_early [expr {$reference - $early - $delta}]
            dict set result $corner,strip_late  [expr {$late + $delta - $reference}]
            set launch ""
            set capture ""
            if {[dict exists $summary $corner launching]} {
                dict for {tile latency} [dict get $summary $corner launching] {
                    set value [expr {[dict get $tiles $tile/clk] + $midpoint - $latency - $delta}]
                    if {$launch eq "" || $value > $launch} { set launch $value }
                }
            }
            if {[dict exists $summary $corner capturing]} {
                dict for {tile latency} [dict get $summary $corner capturing] {
                    set value [expr {$latency + $delta - [dict get $tiles $tile/clk] - $midpoint}]
                    if {$capture eq "" || $value > $capture} { set capture $value }
                }
            }
            dict set result $corner,launch_early_first_row $launch
            dict set result $corner,capture_late $capture
        }
        return $result
    }

    # Worst share of its limit among the windows, with the sum of the
    # shares to choose between equal worst shares.
    proc score {figures} {
        variable limits
        set worst 0
        set sum 0
        dict for {key limit} $limits {
            set value [dict get $figures $key]
            if {$value eq ""} {
                error "eco_clock.tcl: no strip flop for $key"
            }
            set share [expr {$value / double($limit)}]
            set worst [expr {max($worst, $share)}]
            set sum [expr {$sum + max(0.0, $share)}]
        }
        return [expr {$worst + 0.01 * $sum}]
    }

    proc describe {figures} {
        variable limits
        return [join [lmap key [dict keys $limits] {format "%s %.1f" $key [dict get $figures $key]}] ", "]
    }
}

# Midpoint of the tile's own register latency at each corner, from the
# tile's Liberty views (clock_windows.tcl).
proc eco_clock_midpoints {} {
    set midpoints [dict create]
    foreach {corner variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
        dict set midpoints $corner [lindex [clock_windows::tile_register_latency $::env($variable)] 3]
    }
    return $midpoints
}

proc eco_clock_balance {} {
    set midpoints [eco_clock_midpoints]
    set block [ord::get_db_block]
    set buffers [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[regexp {^clk_tile(_\d){1,4}_buffer$} [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {[llength $buffers] != 30} {
        error "eco_clock.tcl: [llength $buffers] H-tree buffers, not 30"
    }
    set strip_buffer clk_strip_buffer
    set strip_inst [$block findInst $strip_buffer]
    if {$strip_inst eq "NULL"} {
        error "eco_clock.tcl: no $strip_buffer"
    }

    # The strip's summary at each size of its branch buffer, as a shift of
    # the summary at its present size by the mean change of its flops.
    lassign [eco_clock::boundary_flops] launching capturing
    set strip_master [[$strip_inst getMaster] getName]
    set summary [eco_clock::strip_summary $launching $capturing]
    set shifts [dict create $strip_master {slow 0.0 fast 0.0}]
    foreach other [eco_clock::candidates $strip_inst] {
        replace_cell $strip_buffer $other
        set moved [eco_clock::strip_summary $launching $capturing]
        set shift [dict create]
        foreach corner {slow fast} {
            lassign [dict get $summary $corner range] early late
            lassign [dict get $moved $corner range] moved_early moved_late
            dict set shift $corner [expr {(($moved_early - $early) + ($moved_late - $late)) / 2.0}]
        }
        dict set shifts $other $shift
        puts [format "ECO clock: strip buffer %s shifts the strip %+.1f ps at SS, %+.1f ps at FF" \
                  $other [dict get $shift slow] [dict get $shift fast]]
    }
    replace_cell $strip_buffer $strip_master

    # Moves: one H-tree buffer or the strip buffer to another size, while
    # no corner's latest tile pin comes later than at the start.
    set pins [top::block_clock_latencies lcor_tile]
    set strip_size $strip_master
    set start [eco_clock::figures $pins $summary [dict get $shifts $strip_size] $midpoints]
    set best [eco_clock::score $start]
    puts [format "ECO clock: start, score %.3f: %s" $best [eco_clock::describe $start]]
    set moves 0
    while {$moves < 24} {
        set move ""
        foreach other [dict keys $shifts] {
            if {$other eq $strip_size} continue
            set figures [eco_clock::figures $pins $summary [dict get $shifts $other] $midpoints]
            set value [eco_clock::score $figures]
            if {$value < $best - 0.002} {
                set best $value
                set move [list $strip_buffer $other $figures]
            }
        }
        foreach name $buffers {
            set master [[[$block findInst $name] getMaster] getName]
            foreach other [eco_clock::candidates [$block findInst $name]] {
                replace_cell $name $other
                set trial [top::block_clock_latencies lcor_tile]
                set figures [eco_clock::figures $trial $summary [dict get $shifts $strip_size] $midpoints]
                set later 0
                foreach corner {slow fast} {
                    if {[dict get $figures $corner,tile_latest] > [dict get $start $corner,tile_latest] + 1e-3} {
                        set later 1
                    }
                }
                set value [eco_clock::score $figures]
                if {!$later && $value < $best - 0.002} {
                    set best $value
                    set move [list $name $other $figures]
                }
                replace_cell $name $master
            }
        }
        if {$move eq ""} break
        lassign $move name other figures
        if {$name eq $strip_buffer} {
            set strip_size $other
        } else {
            replace_cell $name $other
            set pins [top::block_clock_latencies lcor_tile]
        }
        incr moves
        puts [format "ECO clock: %s to %s, score %.3f: %s" $name $other $best [eco_clock::describe $figures]]
    }
    replace_cell $strip_buffer $strip_size
    puts "ECO clock: $moves moves"

    # The shifted summary stands in for the strip in the search; the
    # strip's own figures at the chosen size are read again here.
    set final [eco_clock::figures [top::block_clock_latencies lcor_tile] \
                   [eco_clock::strip_summary $launching $capturing] {slow 0.0 fast 0.0} $midpoints]
    puts [format "ECO clock: result, score %.3f: %s" [eco_clock::score $final] [eco_clock::describe $final]]
}
