# ----------------------------------------------------------------------------
# environment.tcl : pin drive and load, on-chip variation
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# The timing models are written from a copy without the driving cells, since
# one on clk would be counted into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
