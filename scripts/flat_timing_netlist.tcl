# ==============================================================================
# flat_timing_netlist.tcl : top netlist and estimated parasitics from a database
# ==============================================================================

set source_odb $::env(FLAT_SOURCE_ODB)
set netlist    $::env(FLAT_NETLIST)
set spef       $::env(FLAT_ESTIMATE_SPEF)

foreach library $::env(FLAT_LIBRARIES) {
    read_liberty $library
}
read_db $source_odb

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps and other cells without signal pins have no timing view, and the
# signed-off netlists leave them out too.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5 as in the top's clock tree stage.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $spef
puts "Netlist of [file tail $source_odb] in $netlist, parasitics estimated from placement in $spef"
