# ==============================================================================
# setup.tcl : top settings shared by the flow hooks
# ==============================================================================

source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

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
}
