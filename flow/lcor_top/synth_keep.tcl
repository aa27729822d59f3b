# ==============================================================================
# synth_keep.tcl : the tile broadcasts' registers kept one for each column
# ==============================================================================

# Sourced by the flow's synthesis (SYNTH_CANONICALIZE_TCL) once the sources
# are read, before any optimisation.
#
# The reset, the clear and the drain's beat index reach the tiles through a
# register for each tile column (Specification, section 5.1), so that each
# register drives the four tiles of its column alone. The four registers of
# each have the same input, and synthesis merges equal registers: wreduce
# drops the equal bits of one multi-bit register, and opt_merge joins equal
# registers, whatever their names. The top of run top-route-9 had one
# register driving all 16 tiles for each signal and bit (tile_rst_n[0],
# tile_clear_column[0] and drn_beat[0] to [5]), whose nets span the whole
# tile array. Each of these registers is therefore split into single-bit
# flops here and marked keep, which opt_merge respects.
# Each entry: module, register, its cells as read, its bits.
set broadcasts {
    lcor_top               tile_rst_n         1  4
    lcor_top               tile_clear_column  1  4
    lcor_drain_collector*  drn_beat           4  24
}

foreach {module wire cells bits} $broadcasts {
    set driver "$module/w:$wire %ci1:+\[Q\] t:\$dff t:\$sdff t:\$dffe t:\$sdffe t:\$sdffce %u %u %u %u %i"
    select -assert-count $cells {*}$driver
    simplemap {*}$driver
    set flops "$module/w:$wire %ci1:+\[Q\] t:\$_DFF_P_ %i"
    select -assert-count $bits {*}$flops
    setattr -set keep 1 {*}$flops
    log "synth_keep.tcl: $bits flops of $module $wire kept"
}
