# ----------------------------------------------------------------------------
# environment.tcl : pin drive and load, on-chip variation
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# clk gets no driving cell. The timing models are written from these files,
# and a driving cell on the clock pin would be counted into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
