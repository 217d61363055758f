# ----------------------------------------------------------------------------
# nlc_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------
set mode            shift
set constraints_dir [file dirname [file normalize [info script]]]

source [file join $constraints_dir clocks.tcl]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is held high for the whole test
set_case_analysis 1 [get_ports test_mode]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# The smp OCC keeps its PLL leg gated while the chains shift. The arc is cut
# rather than set by case analysis, which OpenSTA's clock network check ignores.
set_disable_timing -from A -to Y [get_cells u_occ_smp.u_clock_or.u_cell]

# The acq OCC keeps its PLL leg gated while the chains shift
set_disable_timing -from A -to Y [get_cells u_occ_acq.u_clock_or.u_cell]

# The fab clock mux selects clk_shift while test_mode is high
set_disable_timing -from A1 -to Y [get_cells u_fab_clock_mux.u_cell]

# The shift gates are held open by a constant enable. OpenSTA passes no rising
# edge through a clock gate whose enable is a constant 1, so the enable is
# marked don't-care, which keeps the gate's clock arc as the open gate has it.
set_logic_dc [get_pins {u_occ_smp.u_shift_gate.u_cell/ENA u_occ_acq.u_shift_gate.u_cell/ENA}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Every domain runs on clk_shift, and only the scan pins carry a port budget.
set interface_clock(smp) clk_shift
set interface_clock(acq) clk_shift
set interface_clock(fab) clk_shift
set chain_clocks         {}

source [file join $constraints_dir environment.tcl]
source [file join $constraints_dir scan_ports.tcl]
source [file join $constraints_dir crossings.tcl]

# ----------------------------------------------------------------------------
# Functional pins
# ----------------------------------------------------------------------------
set functional_inputs  [get_ports {smp_data* smp_valid err_data* err_valid acq_bus_in*
                                   ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
                                   ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set functional_outputs [get_ports {cor_data* cor_valid acq_bus_out* ahb_hrdata* ahb_hreadyout
                                   ahb_hresp}]

# While the chains shift, the port registers load scan data, not the functional
# inputs. Their paths keep one clk_shift period as a bound.
set_max_delay $shift_period -ignore_clock_latency -from $functional_inputs

# The functional inputs have no clock in this mode, so no hold check
set_false_path -hold -from $functional_inputs

# While the chains shift, nothing strobes the functional outputs. Their paths
# keep one clk_shift period as a bound.
set_max_delay $shift_period -ignore_clock_latency -to $functional_outputs

# The functional outputs have no clock in this mode, so no hold check
set_false_path -hold -to $functional_outputs
