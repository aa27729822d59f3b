# ==============================================================================
# clock_repair.tcl : SRAM clocks, strip delay, repair and figures
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lcor_top/clock_setup.tcl

set block [ord::get_db_block]

set_wire_rc -clock -layer $top::clock_layer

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
# Strip branches balanced and delayed to the tiles
# ------------------------------------------------------------------------------

# Pads of pad_master go in front of a clock input, at its cell.
proc add_pads {input count prefix} {
    set block [ord::get_db_block]
    lassign [instance_centre [$input getInst]] x y
    for {set pad 0} {$pad < $count} {incr pad} {
        set from [$input getNet]
        set index [incr ::top_clock_pads]
        set to [odb::dbNet_create $block ${prefix}_pad_net_$index]
        $to setSigType CLOCK
        $input disconnect
        $input connect $to
        place_buffer ${prefix}_pad_$index $top::clock_pad_buffer $from $to $x $y
    }
}
set ::top_clock_pads 0

# Root of each strip flop's branch: the clock gate or the ungated branch's
# buffer that its clock passes last.
set roots [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        dict set roots [$inst getName] [$inst findITerm CLK]
    }
}
set register_root [$block findInst clk_strip_registers_buffer]
dict set roots [$register_root getName] [$register_root findITerm A]
set branch_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp $top::scan_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set root ""
    while {$root eq "" && $net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[dict exists $roots [$driver getName]]} {
            set root [$driver getName]
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$root eq ""} {
        error "clock_repair.tcl: the clock of [$inst getName] passes no strip branch root"
    }
    dict set branch_of "[top::plain_name $inst]/CLK" $root
}

proc branch_means {branch_of} {
    set values [dict create]
    dict for {pin latency} [dict get [top::register_clock_latencies] slow] {
        dict lappend values [dict get $branch_of $pin] $latency
    }
    return [dict map {root latencies} $values {
        expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
    }]
}

# The early branches are delayed to the latest branch's mean at the slow
# corner, each pad first taken as pad_ps and then as what the branch's
# earlier pads gave.
set start  [branch_means $branch_of]
set target [tcl::mathfunc::max {*}[dict values $start]]
puts [format "Clock branches: %d, means %.1f to %.1f ps at slow" [dict size $start] \
          [tcl::mathfunc::min {*}[dict values $start]] $target]
set added  [dict map {root mean} $start {expr 0}]
set means  $start
for {set round 1} {$round <= 4} {incr round} {
    set count_round 0
    dict for {root mean} $means {
        if {$target - $mean <= $top::clock_tolerance_ps} continue
        set step [expr {[dict get $added $root] ? ($mean - [dict get $start $root]) / [dict get $added $root] : $top::clock_pad_ps}]
        set step [expr {max($step, $top::clock_pad_ps)}]
        set count [expr {min($top::clock_pad_round, int(floor(($target - $mean) / $step)))}]
        if {$count <= 0} continue
        add_pads [dict get $roots $root] $count clk_branch
        dict incr added $root $count
        incr count_round $count
    }
    estimate_parasitics -placement
    set means [branch_means $branch_of]
    puts [format "Clock branch round %d: %d pads, branch means %.1f to %.1f ps at slow, target %.1f ps" \
              $round $count_round [tcl::mathfunc::min {*}[dict values $means]] \
              [tcl::mathfunc::max {*}[dict values $means]] $target]
    if {$count_round == 0} break
}

# The whole strip is then delayed in front of its branch buffer while its
# mean lies more than tolerance_ps below the tiles' clock pins plus the
# tiles' own insertion.
set input [[$block findInst clk_strip_buffer] findITerm A]
set start ""
set pads  0
for {set round 1} {$round <= 3} {incr round} {
    set tiles [lindex [top::latency_range [dict get [top::block_clock_latencies lcor_tile] slow]] 1]
    set strip [lindex [top::latency_range [dict get [top::register_clock_latencies] slow]] 1]
    if {$start eq ""} {
        set start $strip
    }
    set target [expr {$tiles + $top::tile_clock_latency}]
    set step   [expr {$pads ? ($strip - $start) / $pads : $top::clock_pad_ps}]
    set step   [expr {max($step, $top::clock_pad_ps / 2.0)}]
    set count  [expr {min($top::clock_pad_round, int(floor(($target - $strip) / $step)))}]
    puts [format "Clock strip round %d: tiles %.1f ps, strip mean %.1f ps, target %.1f ps, %d pads" \
              $round $tiles $strip $target [expr {max($count, 0)}]]
    if {$target - $strip <= $top::clock_tolerance_ps || $count <= 0} break
    add_pads $input $count clk_strip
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

repair_timing_helper

detailed_placement
global_connect

check_constraints [top::untimed_scan_ends]
check_supplies
check_legal_placement

estimate_parasitics -placement
report_stage "clock tree" $::env(REPORTS_DIR)/top_4_cts.txt {scan_en 0}
report_latencies "after repair"
