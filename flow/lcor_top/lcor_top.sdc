# ==============================================================================
# lcor_top.sdc : flow constraints, functional clock with scan_en free
# ==============================================================================

source flow/lib/checks.tcl

strict_names {
    source constraints/lcor_top_func.sdc
}

# scan_en is left free here, unlike in either sign-off mode, so that repair
# sees the shift paths and gives them hold buffers. It is static in both
# modes, so its own delay is not binding. It counts from the mean clock
# arrival like the other inputs, or hold repair would pad every scan enable
# pin by the tree's insertion once the tree is built.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside 0 [get_ports scan_en]
