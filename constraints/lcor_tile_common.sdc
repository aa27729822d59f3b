# =============================================================================
# lcor_tile_common.sdc : tile port budgets, drive, load and derates
# =============================================================================

# -----------------------------------------------------------------------------
# Clock margins and on-chip variation
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

# The top drives and loads every tile pin like one of its own ports. The
# tile's timing views are written without the drive, because
# write_timing_model adds the driving cell's delay to every arc.
if {![info exists ::tile_timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Each direction gets 60% of the period outside the tile and 40% inside,
# counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl

set period  [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]
set budget  [expr {0.6 * $period}]

# update ports
set update_inputs [get_ports {upd_valid* upd_pixel* upd_code*}]
set_input_delay  {*}$outside -max $budget $update_inputs
set_input_delay  {*}$outside -min 0       $update_inputs

# control
set control_inputs [get_ports {rst_n ctl_clear}]
set_input_delay  {*}$outside -max $budget $control_inputs
set_input_delay  {*}$outside -min 0       $control_inputs

# drain
set drain_inputs  [get_ports {drn_req drn_beat*}]
set drain_outputs [get_ports {drn_valid drn_data*}]
set_input_delay  {*}$outside -max $budget $drain_inputs
set_input_delay  {*}$outside -min 0       $drain_inputs
set_output_delay {*}$outside -max $budget $drain_outputs
set_output_delay {*}$outside -min 0       $drain_outputs

# scan
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay  {*}$outside -max $budget $scan_inputs
set_input_delay  {*}$outside -min 0       $scan_inputs
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0       $scan_outputs
