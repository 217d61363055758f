# ----------------------------------------------------------------------------
# environment.tcl : pin drive and load, on-chip variation
# ----------------------------------------------------------------------------

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have only a typical view, so they take twice the cell derate
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
