# ----------------------------------------------------------------------------
# nlc_branch_func.sdc : functional mode constraints of nlc_branch
# ----------------------------------------------------------------------------
set mode            func
set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# clk carries clk_smp_core, the output of the top's smp OCC
set clock_period 666.6
create_clock -name clk_smp -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk_smp]
set_clock_uncertainty -hold  10 [get_clocks clk_smp]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set port_clock clk_smp

source [file join $constraints_dir environment.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir scan_ports.tcl]
