# ==============================================================================
# lcor_top_shift.sdc : top constraints in scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is held high while the chains shift, which selects SI at every scan
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/lcor_top_common.sdc

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chain ends
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# functional ports, at the scan ports' 40% of the period
set data_inputs  [get_ports {lane_valid[*] lane_data[*] res_tready}]
set data_outputs [get_ports {lane_ready[*] res_tvalid res_tdata[*] res_tlast}]
set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs
