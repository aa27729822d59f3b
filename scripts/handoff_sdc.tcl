# ==============================================================================
# handoff_sdc.tcl : one mode's constraints written with values resolved
# ==============================================================================

source flow/lib/checks.tcl

set source_odb $::env(HANDOFF_ODB)
set spef       $::env(HANDOFF_SPEF)
set mode_sdc   $::env(HANDOFF_MODE_SDC)
set out_sdc    $::env(HANDOFF_OUT_SDC)

# ------------------------------------------------------------------------------
# Routed design at both corners
# ------------------------------------------------------------------------------

# Both corners are loaded, so that the reference register that the port
# budgets count from is the one nearest the mean clock arrival at each.
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
    foreach library $::env($variable) {
        read_liberty -corner $corner $library
    }
}
read_db $source_odb

# The kit has one set of extraction rules, so one SPEF serves both corners.
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
strict_names {
    source $mode_sdc
}

write_sdc -no_timestamp $out_sdc
puts "Constraints of [file tail $mode_sdc] written to [file tail $out_sdc]"
