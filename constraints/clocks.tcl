# ----------------------------------------------------------------------------
# clocks.tcl : port clocks and their uncertainty
# ----------------------------------------------------------------------------

# Periods (ps)
set smp_period   666.6
set acq_period   800.0
set fab_period   2500.0
set shift_period 10000.0

# Port clocks
create_clock -name clk_smp   -period $smp_period   [get_ports clk_smp]
create_clock -name clk_acq   -period $acq_period   [get_ports clk_acq]
create_clock -name clk_fab   -period $fab_period   [get_ports clk_fab]
create_clock -name clk_shift -period $shift_period [get_ports clk_shift]

# Uncertainty
set_clock_uncertainty -setup 20  [get_clocks clk_smp]
set_clock_uncertainty -setup 24  [get_clocks clk_acq]
set_clock_uncertainty -setup 75  [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold  10  [get_clocks {clk_smp clk_acq clk_fab clk_shift}]
