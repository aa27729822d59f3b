# ==============================================================================
# clock_windows.tcl : the specification's clock windows of the top
# ==============================================================================

# The windows of the specification's sections 7 and 7.1, the tile's own
# register latency that they count from, and the strip flops at the tile
# boundary that two of them judge. make lcor_top-clock
# (scripts/report_top_clock.tcl) checks the windows, and the ECO stage's
# clock sizing (eco_clock.tcl) aims at them.

namespace eval clock_windows {

    # Each entry is {corner figure ps}. The strip window counts from the
    # centre of the tile clock pins' range plus the midpoint of the tile's
    # own register latency, which the tile's timing view gives. A strip
    # flop that launches into a tile or captures from one counts from that
    # tile's own pin plus the same midpoint instead. The first row of
    # tiles, beside the strip, has the shortest buses and so the narrowest
    # hold window.
    variable limits {
        {slow tile_insertion         380}
        {slow tile_spread            30}
        {fast tile_spread            30}
        {slow strip_early            55}
        {slow strip_late             40}
        {fast strip_early            55}
        {fast strip_late             40}
        {fast launch_early_first_row 34}
        {slow capture_late           52}
        {fast capture_late           16}
    }

    # The tile's register latency, from the rising min_clock_tree_path and
    # max_clock_tree_path arcs of its clock pin in its Liberty view among
    # libraries, as {library early late midpoint}.
    proc tile_register_latency {libraries} {
        foreach library $libraries {
            if {[file extension $library] eq ".gz"} continue
            set channel [open $library]
            set text [read $channel]
            close $channel
            if {![regexp {cell\s*\(\s*"?lcor_tile"?\s*\)} $text]} continue
            set values {}
            foreach role {min max} {
                set pattern [string map [list ROLE $role] \
                                 {timing_type : ROLE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
                if {![regexp $pattern $text -> value]} {
                    error "[file tail $library] gives no ${role}_clock_tree_path for the tile's clock"
                }
                lappend values $value
            }
            return [list [file tail $library] {*}$values [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]]
        }
        error "no library of lcor_tile among $libraries"
    }

    # Strip flops that launch into each tile's inputs and that capture from
    # its outputs, as a dict: first_row and upper_rows (tile names), and
    # launching and capturing (dicts from tile name to flop names).
    proc boundary_flops {} {
        set tile_insts [lmap inst [[ord::get_db_block] getInsts] {
            expr {[[$inst getMaster] getName] eq "lcor_tile" ? $inst : [continue]}
        }]
        if {![llength $tile_insts]} {
            error "clock_windows.tcl: no lcor_tile in the design"
        }
        set first_row_y [tcl::mathfunc::min {*}[lmap inst $tile_insts {lindex [$inst getLocation] 1}]]
        set result [dict create first_row {} upper_rows {} launching {} capturing {}]
        foreach inst $tile_insts {
            set cell [sta::find_instance [$inst getName]]
            set tile [get_full_name $cell]
            if {[lindex [$inst getLocation] 1] == $first_row_y} {
                dict lappend result first_row $tile
            } else {
                dict lappend result upper_rows $tile
            }
            set inputs  {}
            set outputs {}
            foreach pin [get_pins -of_objects $cell] {
                if {[get_full_name $pin] eq "$tile/clk"} continue
                switch -- [get_property $pin direction] {
                    input  { lappend inputs $pin }
                    output { lappend outputs $pin }
                }
            }
            dict set result launching $tile [lmap flop [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
                get_full_name $flop
            }]
            dict set result capturing $tile [lmap flop [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
                get_full_name $flop
            }]
        }
        return $result
    }
}
