# ==============================================================================
# clock_repair.tcl : SRAM clocks, strip delay, repair and figures
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lcor_top/clock_setup.tcl

set block [ord::get_db_block]

set_wire_rc -clock -layer $top::clock_layer

# ------------------------------------------------------------------------------
# Wide leaves
# ------------------------------------------------------------------------------

# The tree builder gives some leaf buffers flops over more than 100 um of
# the strip, and their routed wires then miss the clock slew limit (113 ps
# at TT against 60 on the first routed top). Such a leaf is cut at its
# widest gaps in x until each part spans at most clock_leaf_span um, and
# each further part gets a copy of the leaf buffer, on the same input net,
# at its centre. The copies keep the tree's depth, and the balancing below
# evens out their latencies. Some leaf buffers also stand far from their
# flops: on run top-route-3, the one of a lookup's window register stood
# 60 to 95 um east of its 7 flops, and those flops read 61.4 ps of clock
# slew at TT against 60. Each leaf buffer is moved to the centre of its
# flops when it stands more than clock_leaf_reach um from it.
proc load_span {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc load_centre {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc split_at_gaps {loads max_span} {
    set parts [list [lsort -real -index 1 $loads]]
    set done  {}
    while {[llength $parts]} {
        set parts [lassign $parts part]
        if {[llength $part] < 2 || [load_span $part] <= $max_span} {
            lappend done $part
            continue
        }
        set cut 1
        set widest -1.0
        for {set index 1} {$index < [llength $part]} {incr index} {
            set gap [expr {[lindex $part $index 1] - [lindex $part [expr {$index - 1}] 1]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
        lappend parts [lrange $part 0 [expr {$cut - 1}]] [lrange $part $cut end]
    }
    return $done
}

set dbu    [$block getDbUnitsPerMicron]
set copies 0
set wide   0
set moved  0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads  {}
    set sinks  0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        if {![$iterm isInputSignal]} continue
        if {[regexp $top::scan_pattern [[$inst getMaster] getName]]} {
            incr sinks
        }
        lassign [instance_centre $inst] x y
        lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {$driver eq "" || !$sinks || [llength $loads] < 2} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        if {[load_span $loads] > $top::clock_leaf_span} {
            incr wide
            puts "Clock leaf [$net getName] spans [format %.1f [load_span $loads]] um behind [$driver getName], left as it is"
        }
        continue
    }
    set input [[$driver findITerm A] getNet]
    set parts [split_at_gaps $loads $top::clock_leaf_span]
    if {[llength $parts] > 1} {
        incr wide
    }
    lassign [instance_centre $driver] driver_x driver_y
    set nearest [lindex [lsort -real -index 1 [lmap part $parts {
        lassign [load_centre $part] x y
        list $part [expr {abs($x - $driver_x / double($dbu)) + abs($y - $driver_y / double($dbu))}]
    }]] 0 0]
    # The driver keeps the part nearest to it, and moves to that part's
    # centre when it lies further than clock_leaf_reach um away.
    lassign [load_centre $nearest] x y
    if {abs($x - $driver_x / double($dbu)) + abs($y - $driver_y / double($dbu)) > $top::clock_leaf_reach} {
        incr moved
        $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    foreach part $parts {
        if {$part eq $nearest} continue
        incr copies
        set copy_net [odb::dbNet_create $block clknet_split_$copies]
        $copy_net setSigType CLOCK
        foreach load $part {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [load_centre $part] x y
        place_buffer clkbuf_split_$copies [[$driver getMaster] getName] $input $copy_net \
            [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
}
puts "Clock leaves wider than $top::clock_leaf_span um: $wide, $copies leaf buffer copies"
puts "Leaf buffers moved to their loads from over $top::clock_leaf_reach um away: $moved"

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own at its clock pin, driven from the net
# that drives the nearest leaf buffer of the strip's ungated branch, so that
# the SRAM is clocked with the registers around it and that leaf keeps its
# load.
set leaves {}
set nets [list [$block findNet clk_strip_registers]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        set flops 0
        foreach load [[$output getNet] getITerms] {
            if {[regexp $top::scan_pattern [[[$load getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves [list $net [instance_centre $inst]]
        }
        lappend nets [$output getNet]
    }
}
if {![llength $leaves]} {
    error "clock_repair.tcl: the strip's ungated branch has no leaf buffer"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set point [list [$pin_box xMin] [$pin_box yMin]]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net centre
        if {$best eq "" || [manhattan $point $centre] < $best_distance} {
            set best $net
            set best_distance [manhattan $point $centre]
        }
    }
    set name [string map {\\ {} [ _ ] {} . _} [$inst getName]]
    set net  [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    place_buffer ${name}_clock_buffer $top::clock_tree_buffer $best $net {*}$point
    $pin connect $net
    puts [format "Clock of %s from %s, %.1f um away" [top::plain_name $inst] [$best getName] \
              [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# find only once they see the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Strip leaves balanced and delayed to the tiles
# ------------------------------------------------------------------------------

# Pads of master go in front of a clock input, at its cell.
proc add_pads {input count master prefix} {
    set block [ord::get_db_block]
    lassign [instance_centre [$input getInst]] x y
    for {set pad 0} {$pad < $count} {incr pad} {
        set from [$input getNet]
        set index [incr ::top_clock_pads]
        set to [odb::dbNet_create $block ${prefix}_pad_net_$index]
        $to setSigType CLOCK
        $input disconnect
        $input connect $to
        place_buffer ${prefix}_pad_$index $master $from $to $x $y
    }
}
set ::top_clock_pads 0

# Tree of the strip below its branch buffer: each clock gate or buffer with
# the cells that its output drives. A flop or an SRAM is a sink, and its
# leaf is the cell that drives its clock pin.
proc clock_input {inst} {
    return [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

set children [dict create]
set leaf_of  [dict create]
set nodes    [list [$block findInst clk_strip_buffer]]
for {set index 0} {$index < [llength $nodes]} {incr index} {
    set node [lindex $nodes $index]
    set output ""
    foreach iterm [$node getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    dict set children [$node getName] {}
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set inst   [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICG|BUF)} $master]} {
            dict lappend children [$node getName] [$inst getName]
            lappend nodes $inst
        } elseif {[regexp $top::scan_pattern $master] || $master eq "fakeram7_128x64"} {
            dict set leaf_of "[top::plain_name $inst]/[[$load getMTerm] getName]" [$node getName]
        } else {
            error "clock_repair.tcl: the strip's clock reaches [$inst getName] ($master)"
        }
    }
}

proc strip_latencies {corner} {
    return [dict merge [dict get [top::register_clock_latencies] $corner] \
                       [dict get [top::block_clock_latencies fakeram7_128x64] $corner]]
}

# Mean latency of each leaf's sinks at SS, and the latest leaf mean below
# each node of the tree.
proc leaf_means {leaf_of} {
    set values [dict create]
    dict for {pin latency} [strip_latencies slow] {
        if {![dict exists $leaf_of $pin]} {
            error "clock_repair.tcl: $pin is not on the strip's tree"
        }
        dict lappend values [dict get $leaf_of $pin] $latency
    }
    return [dict map {leaf latencies} $values {
        expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
    }]
}

proc latest_below {node children means} {
    set latest [expr {[dict exists $means $node] ? [dict get $means $node] : -1e9}]
    foreach child [dict get $children $node] {
        set latest [expr {max($latest, [latest_below $child $children $means])}]
    }
    dict set ::top_latest $node $latest
    return $latest
}

# Pads go as high in the tree as the latest leaf below allows, so that
# neighbouring flops share as much of their clock path as possible and the
# derates leave hold more margin. A node whose subtree ends more than
# tolerance_ps early gets whole pads of pad_ps in front of its clock input,
# counted down at a node with nodes below it and to the nearest at a leaf.
proc pad_subtree {node children shift target} {
    set late  [expr {[dict get $::top_latest $node] + $shift}]
    set count 0
    if {$target - $late > $top::clock_tolerance_ps} {
        set steps [expr {($target - $late) / $top::clock_pad_ps}]
        set count [expr {[llength [dict get $children $node]] ? int(floor($steps)) : int(round($steps))}]
        set count [expr {min($count, $top::clock_pad_round)}]
    }
    if {$count > 0} {
        add_pads [clock_input [[ord::get_db_block] findInst $node]] $count $top::clock_pad_buffer clk_tree
        set shift [expr {$shift + $count * $top::clock_pad_ps}]
    }
    set added $count
    foreach child [dict get $children $node] {
        incr added [pad_subtree $child $children $shift $target]
    }
    return $added
}

set means  [leaf_means $leaf_of]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "Clock leaves: %d in a tree of %d nodes, means %.1f to %.1f ps at slow" [dict size $means] \
          [dict size $children] [tcl::mathfunc::min {*}[dict values $means]] $target]
for {set round 1} {$round <= $top::clock_leaf_rounds} {incr round} {
    latest_below clk_strip_buffer $children $means
    set count_round 0
    foreach child [dict get $children clk_strip_buffer] {
        incr count_round [pad_subtree $child $children 0 $target]
    }
    estimate_parasitics -placement
    set means [leaf_means $leaf_of]
    puts [format "Clock tree round %d: %d pads, leaf means %.1f to %.1f ps at slow, target %.1f ps" \
              $round $count_round [tcl::mathfunc::min {*}[dict values $means]] \
              [tcl::mathfunc::max {*}[dict values $means]] $target]
    if {$count_round == 0} break
}

# ------------------------------------------------------------------------------
# Scan order by clock leaf
# ------------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so a shift
# path often joins flops on different leaves, whose clock paths part near
# the strip's root and carry the derates' full spread into hold. Each
# chain's strip flops are reordered so that the flops of one leaf follow
# each other, leaves in the order of their flops' mean place in the chain.
# The next scan input on a net, through the buffers that repair put there.
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {SI scan_in[0]}} {
                return $iterm
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

# Removes the buffers that drive nothing once a scan input has left their
# net, up to the first net with other loads.
proc remove_dead_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

foreach pins $top::scan_chains {
    set in_name [lindex $pins 0]
    set net [$block findNet "[string map {[ _ ] {}} $in_name]_buffered"]
    if {$net eq "NULL"} {
        error "clock_repair.tcl: the chain of $in_name has no buffered input net"
    }
    set head  $net
    set order {}
    while {1} {
        set next [scan_successor $net]
        if {$next eq ""} {
            error "clock_repair.tcl: the chain of $in_name breaks at [$net getName]"
        }
        set inst [$next getInst]
        if {![regexp $top::scan_pattern [[$inst getMaster] getName]]} break
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    set tile_input $next

    set positions [dict create]
    set index 0
    foreach flop $order {
        dict lappend positions [dict get $leaf_of "[top::plain_name $flop]/CLK"] [list $index $flop]
        incr index
    }
    set groups {}
    dict for {leaf members} $positions {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
        lappend groups [list $mean $members]
    }
    set reordered {}
    foreach group [lsort -real -index 0 $groups] {
        foreach member [lindex $group 1] {
            lappend reordered [lindex $member 1]
        }
    }

    set joins_before 0
    set joins_after  0
    for {set flop 1} {$flop < [llength $order]} {incr flop} {
        foreach {list counter} [list $order joins_before $reordered joins_after] {
            set this [dict get $leaf_of "[top::plain_name [lindex $list $flop]]/CLK"]
            set last [dict get $leaf_of "[top::plain_name [lindex $list [expr {$flop - 1}]]]/CLK"]
            if {$this ne $last} {
                incr $counter
            }
        }
    }

    set left {}
    foreach iterm [concat [lmap flop $reordered {$flop findITerm SI}] [list $tile_input]] {
        lappend left [[$iterm getNet] getName]
        $iterm disconnect
    }
    set tail $head
    foreach flop $reordered {
        [$flop findITerm SI] connect $tail
        set tail [[$flop findITerm QN] getNet]
    }
    $tile_input connect $tail
    foreach name $left {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_dead_buffers $net
        }
    }
    puts [format "Scan chain %s: %d strip flops on %d leaves, %d shift paths between leaves, %d before" \
              $in_name [llength $reordered] [dict size $positions] $joins_after $joins_before]
}

# The whole strip is then delayed in front of its branch buffer while its
# mean lies more than tolerance_ps below the tiles' clock pins plus the
# tile's own register latency.
set input [[$block findInst clk_strip_buffer] findITerm A]
set start ""
set pads  0
for {set round 1} {$round <= 4} {incr round} {
    set tiles [lindex [top::latency_range [dict get [top::block_clock_latencies lcor_tile] slow]] 1]
    set strip [lindex [top::latency_range [strip_latencies slow]] 1]
    if {$start eq ""} {
        set start $strip
    }
    set target [expr {$tiles + $top::tile_clock_latency}]
    set step   [expr {$pads ? ($strip - $start) / $pads : $top::clock_strip_pad_ps}]
    set step   [expr {max($step, $top::clock_strip_pad_ps / 2.0)}]
    set count  [expr {min(2 * $top::clock_pad_round, int(round(($target - $strip) / $step)))}]
    puts [format "Clock strip round %d: tiles %.1f ps, strip mean %.1f ps, target %.1f ps, %d pads" \
              $round $tiles $strip $target [expr {max($count, 0)}]]
    if {abs($target - $strip) <= $top::clock_tolerance_ps || $count <= 0} break
    add_pads $input $count $top::clock_strip_pad clk_strip
    incr pads $count
    estimate_parasitics -placement
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
estimate_parasitics -placement

proc report_latencies {title} {
    foreach corner {slow fast} {
        set lines {}
        foreach {name latencies} [list tiles [dict get [top::block_clock_latencies lcor_tile] $corner] \
                                       SRAMs [dict get [top::block_clock_latencies fakeram7_128x64] $corner] \
                                       strip [dict get [top::register_clock_latencies] $corner]] {
            lassign [top::latency_range $latencies] low mean high
            lappend lines [format "%s %.1f to %.1f ps (mean %.1f)" $name $low $high $mean]
        }
        puts "Clock latency $title at $corner: [join $lines {, }]"
    }
}
report_latencies "before repair"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slews are held to 180 ps here, with 10% in hand, well inside the Liberty
# limit of 320 ps, because placement estimates underestimate the resistance
# of long ASAP7 wires. The same repair at global routing took about five
# minutes for every thousand nets on this block, since each buffer it adds
# is routed again.
# The limit goes back to the Liberty's 320 ps afterwards, as the database's
# constraints carry it to global routing.
set_max_transition 180 [current_design]
repair_design -slew_margin 10 -cap_margin 10
set_max_transition 320 [current_design]
detailed_placement
estimate_parasitics -placement

repair_timing_helper

detailed_placement
global_connect

check_constraints [top::untimed_scan_ends]
check_supplies
check_legal_placement

estimate_parasitics -placement
report_stage "clock tree" $::env(REPORTS_DIR)/top_4_cts.txt {scan_en 0}
report_latencies "after repair"
