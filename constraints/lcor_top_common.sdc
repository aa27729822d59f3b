# ==============================================================================
# lcor_top_common.sdc : top margins, derates, drive, load and reset
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit gives the code-table SRAM only a typical view, so its delays carry
# twice the derate of the other cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the first stage of the reset
# synchronizer. Its delay there is held to one functional period, counted
# without the clock tree, so the pin stays close to that register. The input
# delay of 0 only lets the timer trace the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]

# A hold miss at the synchronizer's first stage delays the reset by one cycle
# at most, which the second stage absorbs.
set_false_path -hold -from [get_ports rst_n]
