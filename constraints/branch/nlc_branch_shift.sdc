# ----------------------------------------------------------------------------
# nlc_branch_shift.sdc : scan shift constraints of nlc_branch
# ----------------------------------------------------------------------------
set mode            shift
set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# clk carries clk_shift through the top's smp OCC while the chains shift
set clock_period 10000.0
create_clock -name clk_shift -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold  10  [get_clocks clk_shift]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Only the scan pins carry a port budget in this mode
set port_clock clk_shift

source [file join $constraints_dir environment.tcl]
source [file join $constraints_dir scan_ports.tcl]

# ----------------------------------------------------------------------------
# Functional pins
# ----------------------------------------------------------------------------
set functional_inputs  [get_ports {in_* adapt_weight_shift* adapt_a0_shift* adapt_bp_* adapt_a0_enable
                                   adapt_pass_start adapt_sample_* adapt_cancel adapt_convert_start
                                   state_read_index* state_write state_write_index* state_write_data*
                                   cal_load_* cal_store_word* rst_n}]
set functional_outputs [get_ports {est_data* adapt_pass_busy adapt_convert_busy adapt_saturated
                                   adapt_shadow_ready state_read_value* cal_store_data*}]

# While the chains shift, every register loads scan data, and nothing that
# the functional inputs drive. Their paths keep one clk_shift period as a
# bound.
set_max_delay $clock_period -ignore_clock_latency -from $functional_inputs

# The functional inputs have no clock in this mode, so no hold check
set_false_path -hold -from $functional_inputs

# While the chains shift, nothing strobes the functional outputs. Their paths
# keep one clk_shift period as a bound.
set_max_delay $clock_period -ignore_clock_latency -to $functional_outputs

# The functional outputs have no clock in this mode, so no hold check
set_false_path -hold -to $functional_outputs
