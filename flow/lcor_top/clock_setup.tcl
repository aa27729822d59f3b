# ==============================================================================
# clock_setup.tcl : top clock tree settings and latency queries
# ==============================================================================

source flow/lib/clock.tcl

namespace eval top {

    # --------------------------------------------------------------------------
    # Clock tree
    # --------------------------------------------------------------------------

    # Clock wires are estimated on M5, where most of the tree is routed,
    # rather than at the platform's mean of all layers.
    variable clock_layer M5

    # A root buffer at the clock pin starts the trunk, which runs north into
    # the strip's channel, east along it to the channel between the middle
    # tile columns and north to the channel row nearest the centre of the
    # tile array (clock_tree.tcl), with a buffer at each bend and at most
    # trunk_step um apart. The H-tree splits the
    # columns, then the rows twice, then the columns again, so that every
    # branch point lies in a channel, and a leaf buffer in the channel under
    # each tile drives its clock pin.
    variable clock_root_buffer  BUFx16f_ASAP7_75t_SL
    variable clock_trunk_buffer BUFx16f_ASAP7_75t_SL
    variable clock_leaf_buffer  BUFx12f_ASAP7_75t_SL
    variable clock_trunk_step   110.0
    variable clock_htree_splits {columns rows rows columns}

    # The strip's registers hang on the trunk where it turns north at the
    # strip's centre, and the tree builder builds their branches. Every leaf
    # of the strip's tree (the cell that drives a flop's or an SRAM's clock
    # pin) is then delayed to the latest leaf by pads of about pad_ps, at
    # most pad_round of them a round, to within tolerance_ps. The whole strip
    # is then delayed to within tolerance_ps of the tiles' clock pins plus
    # the tile's own register latency at SS, so that the strip's registers
    # and the tiles' registers share one window. tile_clock_latency is the
    # midpoint of the routed tile's register latencies at SS, 124.4 to
    # 150.5 ps (run tile-route-1). Before that, a strip leaf wider than
    # clock_leaf_span um is cut in parts, each with its own leaf buffer, and
    # a leaf buffer further than clock_leaf_reach um from the centre of its
    # flops is moved there (clock_repair.tcl). The span was 40 um on run
    # top-route-3, where 6 flops still read 61.4 ps of clock slew at TT.
    variable clock_gate_flavour  SL
    variable clock_tree_buffer   BUFx16f_ASAP7_75t_SL
    variable clock_cluster_size  30
    variable clock_cluster_um    30
    variable clock_leaf_span     30.0
    variable clock_leaf_reach    10.0
    variable clock_pad_buffer    BUFx2_ASAP7_75t_SL
    variable clock_pad_ps        14
    variable clock_pad_round     3
    variable clock_leaf_rounds   6
    variable clock_tolerance_ps  6
    variable clock_strip_pad     BUFx4_ASAP7_75t_SL
    variable clock_strip_pad_ps  22
    variable tile_clock_latency  137.5

    # --------------------------------------------------------------------------
    # Latencies
    # --------------------------------------------------------------------------

    # Arrival at the first cell that the clock port drives, as a dict from
    # corner to {early late}, so that the outside driver is left out as in
    # register_latencies.
    proc clock_source_arrivals {} {
        sta::worst_slack_cmd max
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
        return $source
    }

    # Latency of each clock pin of the blocks of master, midway between its
    # early and late arrival, as a dict from corner to a dict from pin to ps.
    proc block_clock_latencies {master} {
        set source [clock_source_arrivals]
        set found  [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set pin [sta::find_pin [$inst getName]/clk]
            dict for {corner times} [clock_arrivals clk $pin] {
                lassign [dict get $source $corner] port_early port_late
                lassign $times early late
                dict set found $corner [get_full_name $pin] \
                    [expr {(($early - $port_early) + ($late - $port_late)) / 2.0}]
            }
        }
        return $found
    }

    # Latency of each strip flop at every corner, midway between its early
    # and late arrival, in the form of block_clock_latencies. The timer
    # counts the tiles and SRAMs among the registers, by their pins clk.
    proc register_clock_latencies {} {
        return [dict map {corner latencies} [register_latencies clk clk] {
            dict map {pin times} [dict filter $latencies key */CLK] {
                expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
            }
        }]
    }

    # Lowest, mean and highest of a dict of latencies.
    proc latency_range {latencies} {
        set values [dict values $latencies]
        if {![llength $values]} {
            error "no clock pin has a latency"
        }
        return [list [tcl::mathfunc::min {*}$values] \
                     [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                     [tcl::mathfunc::max {*}$values]]
    }
}
