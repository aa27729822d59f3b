# ==============================================================================
# clock_tree.tcl : clock trunk, H-tree to the tiles and strip branch
# ==============================================================================

source flow/lcor_top/setup.tcl
source flow/lcor_top/clock_setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [lcor_top_plan]

set_wire_rc -clock -layer $top::clock_layer

proc um_of {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu_of {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer of master at x y in um from from_net to a new net, which it
# returns. The buffer is named after the net.
proc clock_buffer {name master from_net x y} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::top_clock_buffers [place_buffer ${name}_buffer $master $from_net $net [dbu_of $x] [dbu_of $y]]
    return $net
}
set ::top_clock_buffers {}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# The SRAMs' clock pins stay open while the tree builder runs, which would
# otherwise give them a tree of their own, and join the strip's tree later.
set port_net   [[$block findBTerm clk] getNet]
set tile_pins  [dict create]
set strip_pins {}
set sram_count 0
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    switch [[$inst getMaster] getName] {
        lcor_tile       { dict set tile_pins [$inst getName] $iterm }
        fakeram7_128x64 { incr sram_count }
        default         { lappend strip_pins $iterm }
    }
}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Tile array
# ------------------------------------------------------------------------------

# Tile columns by their clock pins' x, and rows by the channel under each
# row, where the leaf buffers sit.
set tiles [dict create]
set pin_xs {}
set bottoms {}
set tops {}
dict for {name iterm} $tile_pins {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set pin  [$iterm getBBox]
    lappend pin_xs  [um_of [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    lappend bottoms [um_of [$box yMin]]
    lappend tops    [um_of [$box yMax]]
}
set pin_xs  [lsort -real -unique $pin_xs]
set bottoms [lsort -real -unique $bottoms]
set tops    [lsort -real -unique $tops]

set channel_ys {}
for {set row 0} {$row < [llength $bottoms]} {incr row} {
    set below [expr {$row ? [lindex $tops [expr {$row - 1}]] : [dict get $plan strip_top]}]
    lappend channel_ys [expr {($below + [lindex $bottoms $row]) / 2.0}]
}
dict for {name iterm} $tile_pins {
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set column [lsearch -real $pin_xs [um_of [expr {([$pin xMin] + [$pin xMax]) / 2}]]]
    set row    [lsearch -real $bottoms [um_of [$box yMin]]]
    dict set tiles $column,$row $iterm
}

proc in_channel {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "lcor_tile"} continue
        set box [$inst getBBox]
        if {[dbu_of $x] > [$box xMin] && [dbu_of $x] < [$box xMax] &&
            [dbu_of $y] > [$box yMin] && [dbu_of $y] < [$box yMax]} {
            return 0
        }
    }
    return 1
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set centre_x [mean [list [lindex $pin_xs 0] [lindex $pin_xs end]]]
set centre_y [mean [list [lindex $channel_ys 0] [lindex $channel_ys end]]]

# ------------------------------------------------------------------------------
# Root and trunk
# ------------------------------------------------------------------------------

set port_box [[$block findBTerm clk] getBBox]
set pin_x    [um_of [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set strip_y  [lindex $channel_ys 0]
set root_y   [um_of [[$block getCoreArea] yMin]]
set root_net [clock_buffer clk_root $top::clock_root_buffer $port_net $pin_x $root_y]
set net      $root_net

# The H-tree's centre lies midway up a tile row, where the tiles block
# every layer up to M6 and M7 runs north alone, so a split by columns there
# has no track to the columns' nodes. The router then took it down to the
# channel below and back up on each side, 294 um where the placement
# estimate saw 177 um, and the tiles' clock pins came 40 ps later at SS
# than the estimate that the strip was balanced against (run
# clock-window-2). The trunk therefore ends in the channel nearest the
# centre (the lower of two at equal distance), and that split runs along
# the channel and then north or south to its nodes, which stay level with
# the centre, so that both sides keep equal wire and the estimate sees
# the wire that the router lays.
set hub_y $centre_y
if {[lindex $top::clock_htree_splits 0] eq "columns"} {
    set hub_y ""
    foreach channel_y [lsort -real $channel_ys] {
        if {$hub_y eq "" || abs($channel_y - $centre_y) < abs($hub_y - $centre_y) - 1e-6} {
            set hub_y $channel_y
        }
    }
}

puts [format "Clock tree: trunk ends at (%.2f %.2f) for the H-tree's centre at (%.2f %.2f)" \
          $centre_x $hub_y $centre_x $centre_y]

# Trunk buffers at the bends and at most trunk_step apart between them.
set trunk {}
set corners [list [list $pin_x $strip_y] [list $centre_x $strip_y] [list $centre_x $hub_y]]
set point [lindex $corners 0]
lappend trunk $point
foreach corner [lrange $corners 1 end] {
    set length [manhattan $point $corner]
    set steps  [expr {max(1, int(ceil($length / $top::clock_trunk_step - 1e-6)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lappend trunk [list [expr {[lindex $point 0] + ([lindex $corner 0] - [lindex $point 0]) * $step / double($steps)}] \
                            [expr {[lindex $point 1] + ([lindex $corner 1] - [lindex $point 1]) * $step / double($steps)}]]
    }
    set point $corner
}
set trunk_nets {}
for {set node 0} {$node < [llength $trunk]} {incr node} {
    lassign [lindex $trunk $node] x y
    if {![in_channel $x $y]} {
        error [format "clock_tree.tcl: trunk node %d at (%.1f %.1f) is not in a channel" $node $x $y]
    }
    set net [clock_buffer clk_trunk_$node $top::clock_trunk_buffer $net $x $y]
    lappend trunk_nets $net
}

# ------------------------------------------------------------------------------
# H-tree
# ------------------------------------------------------------------------------

# Each node splits its columns or its rows in halves, and its children sit
# at the halves' mean pin x or channel y. A node with one tile left is the
# leaf buffer under that tile.
proc htree_node {name net x y columns rows level geometry} {
    dict with geometry {}
    if {$level == [llength $top::clock_htree_splits]} {
        if {[llength $columns] != 1 || [llength $rows] != 1} {
            error "clock_tree.tcl: the H-tree ends with [llength $columns] columns and [llength $rows] rows"
        }
        [dict get $tiles [lindex $columns 0],[lindex $rows 0]] connect $net
        return
    }
    set split [lindex $top::clock_htree_splits $level]
    set items [expr {$split eq "columns" ? $columns : $rows}]
    set half  [expr {[llength $items] / 2}]
    set side  0
    foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] {
        if {$split eq "columns"} {
            set child_x [mean [lmap column $part {lindex $pin_xs $column}]]
            set child_y $y
            set child_columns $part
            set child_rows $rows
        } else {
            set child_x $x
            set child_y [mean [lmap row $part {lindex $channel_ys $row}]]
            set child_columns $columns
            set child_rows $part
        }
        if {![in_channel $child_x $child_y]} {
            error [format "clock_tree.tcl: H-tree node %s_%d at (%.1f %.1f) is not in a channel" $name $side $child_x $child_y]
        }
        set leaf   [expr {$level == [llength $top::clock_htree_splits] - 1}]
        set master [expr {$leaf ? $top::clock_leaf_buffer : $top::clock_trunk_buffer}]
        set child  [clock_buffer ${name}_$side $master $net $child_x $child_y]
        htree_node ${name}_$side $child $child_x $child_y $child_columns $child_rows [expr {$level + 1}] $geometry
        incr side
    }
}

set columns  [lsort -integer -unique [lmap key [dict keys $tiles] {lindex [split $key ,] 0}]]
set rows     [lsort -integer -unique [lmap key [dict keys $tiles] {lindex [split $key ,] 1}]]
set geometry [dict create pin_xs $pin_xs channel_ys $channel_ys tiles $tiles]
htree_node clk_tile [lindex $trunk_nets end] $centre_x $centre_y $columns $rows 0 $geometry

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# The trunk and the H-tree carry the whole clock over up to 600 um, so their
# nets are routed at double width and spacing, which halves their
# resistance and their coupling. The port's net and the leaf nets to the
# tiles' clock pins keep the default rule, because the router finds no
# access to those pins for a double-width wire (DRT-0073).
create_ndr -name clock_trunk \
    -width   {M4:2x M5:2x M6:2x M7:2x} \
    -spacing {M4:2x M5:2x M6:2x M7:2x}
set trunk_rule_nets 0
foreach net [$block getNets] {
    if {[regexp {^(clk_root|clk_trunk_\d+|clk_tile(_\d){1,3})$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_rule_nets
    }
}
puts "Clock trunk rule on $trunk_rule_nets nets"

# ------------------------------------------------------------------------------
# Strip branch
# ------------------------------------------------------------------------------

# The strip hangs on the trunk node where the trunk turns north, at the
# strip's centre, so that the trunk's delay to there counts towards the
# strip's delay to the tiles. A buffer at the centre of the strip's clock
# gates and one at the centre of its other registers start the two branches
# that the tree builder builds out. The clock gates are moved to SLVT, which
# shortens the gated branches.
clock_gates_to_flavour $top::clock_gate_flavour
set gate_pins     {}
set register_pins {}
foreach iterm $strip_pins {
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
set strip_tap -1
for {set node 0} {$node < [llength $trunk]} {incr node} {
    if {[manhattan [lindex $trunk $node] [list $centre_x $strip_y]] < 0.01} {
        set strip_tap $node
    }
}
if {$strip_tap < 0} {
    error "clock_tree.tcl: the trunk has no node at the strip's centre"
}
lassign [lindex $trunk $strip_tap] tap_x tap_y
set strip_net [clock_buffer clk_strip $top::clock_trunk_buffer [lindex $trunk_nets $strip_tap] $tap_x $tap_y]
foreach {name pins} [list clk_strip_gates $gate_pins clk_strip_registers $register_pins] {
    lassign [terminals_centre $pins] x y
    set net [clock_buffer $name $top::clock_tree_buffer $strip_net [um_of $x] [um_of $y]]
    foreach iterm $pins {
        $iterm connect $net
    }
}

# ------------------------------------------------------------------------------
# Placement of the tree
# ------------------------------------------------------------------------------

# The trunk and H-tree buffers are legalized where they were put and then
# fixed, so that later legalization keeps the H-tree's symmetry.
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach buffer $::top_clock_buffers {
    $buffer setPlacementStatus FIRM
}
global_connect

puts [format "Clock tree: root at the pin, %d trunk buffers, %d H-tree buffers to %d tile pins, strip branch at trunk node %d for %d clock gates and %d registers, %d SRAM clock pins open" \
          [llength $trunk] [expr {[llength $::top_clock_buffers] - [llength $trunk] - 4}] [dict size $tile_pins] \
          $strip_tap [llength $gate_pins] [llength $register_pins] $sram_count]

# ------------------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------------------

# The tree builder builds only the strip's two branches and the branches
# below its clock gates, which it would otherwise leave without a tree. The
# trunk and the H-tree are left as they are.
set branch_nets {clk_strip_gates clk_strip_registers}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend branch_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -balance_levels \
                       -sink_clustering_size $top::clock_cluster_size \
                       -sink_clustering_max_diameter $top::clock_cluster_um \
                       -buf_list $top::clock_tree_buffer \
                       -clk_nets [join $branch_nets " "]]
