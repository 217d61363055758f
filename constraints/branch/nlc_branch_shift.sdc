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
# The top's registers on the far side of every port run on clk_shift too, so
# the functional ports keep their budgets against it.
set port_clock clk_shift

source [file join $constraints_dir environment.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir scan_ports.tcl]
