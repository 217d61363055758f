# ----------------------------------------------------------------------------
# nlc_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------
set mode            func
set constraints_dir [file dirname [file normalize [info script]]]

source [file join $constraints_dir clocks.tcl]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is held low in functional operation
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# The smp OCC keeps its shift leg gated while test_mode is low. The arc is cut
# rather than set by case analysis, which OpenSTA's clock network check ignores.
set_disable_timing -from B -to Y [get_cells u_occ_smp.u_clock_or.u_cell]

# The acq OCC keeps its shift leg gated while test_mode is low
set_disable_timing -from B -to Y [get_cells u_occ_acq.u_clock_or.u_cell]

# The fab clock mux selects clk_fab while test_mode is low
set_disable_timing -from B1 -to Y [get_cells u_fab_clock_mux.u_cell]

# The PLL gates are held open by a constant enable. OpenSTA passes no rising
# edge through a clock gate whose enable is a constant 1, so the enable is
# marked don't-care, which keeps the gate's clock arc as the open gate has it.
set_logic_dc [get_pins {u_occ_smp.u_pll_gate.u_cell/ENA u_occ_acq.u_pll_gate.u_cell/ENA}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set interface_clock(smp) clk_smp
set interface_clock(acq) clk_acq
set interface_clock(fab) clk_fab
set chain_clocks         {clk_smp clk_acq clk_fab}

source [file join $constraints_dir environment.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir scan_ports.tcl]
source [file join $constraints_dir crossings.tcl]
