# ----------------------------------------------------------------------------
# bounded.sdc : one input bounded far short of its input delay
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# Clocked ports
set_input_delay  -clock clk 100 [get_ports free_in]
set_output_delay -clock clk 100 [get_ports {free_out bounded_out}]

# The bound of a crossing, missed by about 3 ns: the path lands in the timer's
# own path delay group, not in the group of clk
set_input_delay -clock clk 4000 [get_ports bounded_in]
set_max_delay 1000 -ignore_clock_latency -from [get_ports bounded_in]
