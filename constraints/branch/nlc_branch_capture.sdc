# ----------------------------------------------------------------------------
# nlc_branch_capture.sdc : at-speed capture constraints of nlc_branch
# ----------------------------------------------------------------------------
set mode            capture
set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# clk carries the launch and capture pulses of the top's smp OCC
set clock_period 666.6
create_clock -name clk_smp -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk_smp]
set_clock_uncertainty -hold  10 [get_clocks clk_smp]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# scan_en is left free, and scan_ports.tcl bounds its path
set port_clock clk_smp

source [file join $constraints_dir environment.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir scan_ports.tcl]
