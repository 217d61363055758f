# ----------------------------------------------------------------------------
# ports.tcl : functional port delays by interface
# ----------------------------------------------------------------------------

# Every budget counts from the mean clock arrival at the port registers of its
# interface, which the mode file names in interface_clock.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Samples in (west), corrected samples and error out and in (east)
# ----------------------------------------------------------------------------
set outside [at_mean_arrival $interface_clock(smp)]

set_input_delay  {*}$outside -max 270 [get_ports {smp_data* smp_valid}]
set_input_delay  {*}$outside -min 0   [get_ports {smp_data* smp_valid}]
set_output_delay {*}$outside -max 300 [get_ports {cor_data* cor_valid}]
set_output_delay {*}$outside -min 0   [get_ports {cor_data* cor_valid}]
set_input_delay  {*}$outside -max 330 [get_ports {err_data* err_valid}]
set_input_delay  {*}$outside -min 0   [get_ports {err_data* err_valid}]

# ----------------------------------------------------------------------------
# Acquisition bus (south in, north out)
# ----------------------------------------------------------------------------
set outside [at_mean_arrival $interface_clock(acq)]

set_input_delay  {*}$outside -max 440 [get_ports acq_bus_in*]
set_input_delay  {*}$outside -min 0   [get_ports acq_bus_in*]
set_output_delay {*}$outside -max 400 [get_ports acq_bus_out*]
set_output_delay {*}$outside -min 0   [get_ports acq_bus_out*]

# ----------------------------------------------------------------------------
# AHB-Lite (south)
# ----------------------------------------------------------------------------
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst*
                            ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set outside [at_mean_arrival $interface_clock(fab)]

set_input_delay  {*}$outside -max 1100 $ahb_inputs
set_input_delay  {*}$outside -min 0    $ahb_inputs
set_output_delay {*}$outside -max 1100 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs
