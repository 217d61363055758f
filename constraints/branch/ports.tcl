# ----------------------------------------------------------------------------
# ports.tcl : port budgets of nlc_branch by interface
# ----------------------------------------------------------------------------

# Every budget counts from the mean clock arrival at the partition's
# registers. Each port meets a register of the top on its far side, with up to
# 100 um of transport between them: an input arrives 300 ps after the mean
# arrival, and an output must be at the pin 350 ps before the next edge.
source /opt/signoff/sdc.tcl

set input_budget  300
set output_budget 350
set outside [at_mean_arrival $port_clock]

# ----------------------------------------------------------------------------
# Samples in (west) and branch estimate out (east)
# ----------------------------------------------------------------------------
set lane_inputs [get_ports {in_valid in_data* in_swap in_swap_armed}]
set_input_delay  {*}$outside -max $input_budget $lane_inputs
set_input_delay  {*}$outside -min 0             $lane_inputs

set_output_delay {*}$outside -max $output_budget [get_ports est_data*]
set_output_delay {*}$outside -min 0              [get_ports est_data*]

# ----------------------------------------------------------------------------
# Adaptation engine
# ----------------------------------------------------------------------------
set adapt_inputs  [get_ports {adapt_weight_shift* adapt_a0_shift* adapt_bp_step* adapt_bp_gap*
                              adapt_bp_low* adapt_bp_high* adapt_a0_enable adapt_pass_start
                              adapt_sample_valid adapt_sample_x* adapt_sample_e* adapt_cancel
                              adapt_convert_start}]
set adapt_outputs [get_ports {adapt_pass_busy adapt_convert_busy adapt_saturated adapt_shadow_ready}]
set_input_delay  {*}$outside -max $input_budget  $adapt_inputs
set_input_delay  {*}$outside -min 0              $adapt_inputs
set_output_delay {*}$outside -max $output_budget $adapt_outputs
set_output_delay {*}$outside -min 0              $adapt_outputs

# ----------------------------------------------------------------------------
# Register access to the canonical state
# ----------------------------------------------------------------------------
set state_inputs [get_ports {state_read_index* state_write state_write_index* state_write_data*}]
set_input_delay  {*}$outside -max $input_budget  $state_inputs
set_input_delay  {*}$outside -min 0              $state_inputs
set_output_delay {*}$outside -max $output_budget [get_ports state_read_value*]
set_output_delay {*}$outside -min 0              [get_ports state_read_value*]

# ----------------------------------------------------------------------------
# Calibration store words
# ----------------------------------------------------------------------------
set cal_inputs [get_ports {cal_load_write cal_load_word* cal_load_data* cal_store_word*}]
set_input_delay  {*}$outside -max $input_budget  $cal_inputs
set_input_delay  {*}$outside -min 0              $cal_inputs
set_output_delay {*}$outside -max $output_budget [get_ports cal_store_data*]
set_output_delay {*}$outside -min 0              [get_ports cal_store_data*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n leaves the top's smp reset synchronizer and is used synchronously
set_input_delay  {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0             [get_ports rst_n]
