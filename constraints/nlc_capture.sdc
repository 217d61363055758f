# ----------------------------------------------------------------------------
# nlc_capture.sdc : at-speed capture mode constraints
# ----------------------------------------------------------------------------
set mode            capture
set constraints_dir [file dirname [file normalize [info script]]]

source [file join $constraints_dir clocks.tcl]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is held high for the whole test, and scan_en is left free
set_case_analysis 1 [get_ports test_mode]

# The smp OCC closes its shift leg before the first PLL pulse, and the last
# shift edge leads that pulse by more than ten PLL cycles, so paths from the
# last shift edge are no tighter than the functional ones. The arc is cut rather
# than set by case analysis, which OpenSTA's clock network check ignores.
set_disable_timing -from B -to Y [get_cells u_occ_smp.u_clock_or.u_cell]

# The acq OCC closes its shift leg the same way before its PLL pulses
set_disable_timing -from B -to Y [get_cells u_occ_acq.u_clock_or.u_cell]

# The fab clock mux selects clk_shift while test_mode is high
set_disable_timing -from A1 -to Y [get_cells u_fab_clock_mux.u_cell]

# ----------------------------------------------------------------------------
# OCC output clocks
# ----------------------------------------------------------------------------
# The launch and capture pulses of the smp domain leave the OCC output OR
create_generated_clock -name clk_smp_occ -source [get_ports clk_smp] -master_clock clk_smp \
  -divide_by 1 -combinational [get_pins u_occ_smp.u_clock_or.u_cell/Y]

# The launch and capture pulses of the acq domain leave the OCC output OR
create_generated_clock -name clk_acq_occ -source [get_ports clk_acq] -master_clock clk_acq \
  -divide_by 1 -combinational [get_pins u_occ_acq.u_clock_or.u_cell/Y]

# Uncertainty
set_clock_uncertainty -setup 20 [get_clocks clk_smp_occ]
set_clock_uncertainty -setup 24 [get_clocks clk_acq_occ]
set_clock_uncertainty -hold  10 [get_clocks {clk_smp_occ clk_acq_occ}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# The fab domain runs on clk_shift in test mode.
set interface_clock(smp) clk_smp_occ
set interface_clock(acq) clk_acq_occ
set interface_clock(fab) clk_shift
set chain_clocks         {clk_smp_occ clk_acq_occ}

source [file join $constraints_dir environment.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir scan_ports.tcl]
source [file join $constraints_dir crossings.tcl]
