# ==============================================================================
# setup.tcl : top settings shared by the flow hooks
# ==============================================================================

source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lcor_top/floorplan_plan.tcl
source flow/lcor_top/units.tcl

namespace eval top {

    # --------------------------------------------------------------------------
    # Scan
    # --------------------------------------------------------------------------

    # DFFHQN and SDFH share D, CLK and QN, so the swap keeps every connection.
    variable scan_twins   {{^DFFHQN(x[1-3])_ASAP7_75t_(\w+)$} {SDFH\1_ASAP7_75t_\2}}
    variable scan_pattern {^SDFHx[1-4]_ASAP7_75t_}
    variable scan_enable  scan_en

    # The timer counts the hardened blocks among the registers. The tiles
    # carry their own chains, and the SRAMs stay outside the chains.
    variable register_pattern {^(SDFHx[1-4]_ASAP7_75t_|lcor_tile$|fakeram7_128x64$)}

    # Eight chains, two for each tile column. Each takes an eighth of the
    # strip's flops, ordered in strips towards its column, and then the two
    # chains of each of its two tiles, from the south.
    variable scan_chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    variable tile_chains       {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
    variable scan_strip_width  4.0
    variable scan_port_buffer  BUFx2_ASAP7_75t_L

    # A chain must not end on the synchronizer's first stage, whose output
    # would then reach a port.
    variable scan_last_forbidden {^u_reset_sync\.first_stage}
}

namespace eval top {

    # Scan inputs of flops and scan output ports that a tile's scan output
    # reaches through buffers, where the tile's timing view has no arc to
    # that output. Their paths start at no clock, so the constraint check
    # counts them apart until the tile's views time the chains.
    proc untimed_scan_ends {} {
        variable tile_chains
        variable scan_pattern
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne "lcor_tile"} continue
            foreach pins $tile_chains {
                set output [$inst findITerm [lindex $pins 1]]
                set pin [sta::find_pin "[$inst getName]/[lindex $pins 1]"]
                if {$pin eq "NULL" || $pin eq ""} {
                    error "the timer finds no pin [plain_name $inst]/[lindex $pins 1]"
                }
                if {[llength [get_timing_edges -to $pin]]} continue
                set nets [list [$output getNet]]
                while {[llength $nets]} {
                    set nets [lassign $nets net]
                    if {$net eq "NULL"} continue
                    foreach bterm [$net getBTerms] {
                        lappend found [$bterm getName]
                    }
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set load [$iterm getInst]
                        set master [[$load getMaster] getName]
                        if {[regexp $scan_pattern $master] && [[$iterm getMTerm] getName] eq "SI"} {
                            lappend found "[plain_name $load]/SI"
                        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                            foreach next [$load getITerms] {
                                if {[$next isOutputSignal]} {
                                    lappend nets [$next getNet]
                                }
                            }
                        }
                    }
                }
            }
        }
        return $found
    }
}

