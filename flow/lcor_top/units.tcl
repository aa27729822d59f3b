# ==============================================================================
# units.tcl : strip units and their cells by query
# ==============================================================================

namespace eval top {

    # --------------------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------------------

    # Unit of a register or clock gate by its instance name: columnN for the
    # registers that feed or read only the tiles of column N, collector, west
    # for the lane FIFOs and the decoder, or "" for a cell left free. Zone z
    # sits in column z mod 4, and the collector's column merge holds 64 bits
    # a column.
    proc register_unit {name} {
        set columns [dict get $::lcor_top_targets tile_columns]
        if {[regexp {^u_crossbar\.g_zone\[(\d+)\]\.} $name -> zone]} {
            return column[expr {$zone % $columns}]
        }
        if {[regexp {^u_collector\.drn_req\[(\d+)\]} $name -> zone]} {
            return column[expr {$zone % $columns}]
        }
        if {[regexp {^u_collector\.column_valid\[(\d+)\]} $name -> column]} {
            return column$column
        }
        if {[regexp {^u_collector\.column_data\[(\d+)\]} $name -> bit]} {
            return column[expr {$bit / 64}]
        }
        if {[regexp {^u_collector\.} $name]} {
            return collector
        }
        if {[regexp {^(g_fifo\[\d+\]\.u_fifo|u_decoder)\.} $name]} {
            return west
        }
        return ""
    }

    proc plain_name {inst} {
        return [string map {\\ {}} [$inst getName]]
    }

    proc is_register {inst} {
        return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
    }

    proc is_logic {inst} {
        set master [$inst getMaster]
        return [expr {[$master getType] eq "CORE" && ![is_register $inst]}]
    }

    # --------------------------------------------------------------------------
    # Logic
    # --------------------------------------------------------------------------

    # Unit of a logic cell: the one unit whose registers take every signal
    # that the cell drives, through other logic cells, or "" where its cone
    # reaches two units, a free register, a macro or a port.
    proc logic_unit {inst} {
        variable owner
        set key [$inst getId]
        if {[info exists owner($key)]} {
            return $owner($key)
        }
        set owner($key) ""
        set found {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                return ""
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getInst]
                if {[is_register $other]} {
                    set unit [register_unit [plain_name $other]]
                } elseif {[is_logic $other]} {
                    set unit [logic_unit $other]
                } else {
                    set unit ""
                }
                if {$unit eq ""} {
                    return ""
                }
                lappend found $unit
            }
        }
        set found [lsort -unique $found]
        if {[llength $found] == 1} {
            set owner($key) $found
        }
        return $owner($key)
    }

    # Cells of every unit, as a dict from unit to instances: the registers by
    # name and the logic cells by the registers they feed.
    proc unit_cells {} {
        variable owner
        array unset owner
        set cells [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[is_register $inst]} {
                set unit [register_unit [plain_name $inst]]
            } elseif {[is_logic $inst]} {
                set unit [logic_unit $inst]
            } else {
                continue
            }
            if {$unit ne ""} {
                dict lappend cells $unit $inst
            }
        }
        return $cells
    }

    proc cells_area {insts} {
        set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
        set area 0.0
        foreach inst $insts {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        return $area
    }

    # --------------------------------------------------------------------------
    # Fences
    # --------------------------------------------------------------------------

    # Removes every region with its groups, leaving the cells where they are.
    proc remove_fences {} {
        set count 0
        foreach region [[ord::get_db_block] getRegions] {
            foreach group [$region getGroups] {
                foreach inst [$group getInsts] {
                    $group removeInst $inst
                }
                odb::dbGroup_destroy $group
            }
            odb::dbRegion_destroy $region
            incr count
        }
        puts "Fences: $count removed"
    }
}
