# ----------------------------------------------------------------------------
# scan_ports.tcl : scan pin budgets and bounds on scan paths
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Tester budget
set scan_budget  4000
set shift_period 10000.0
set outside [at_mean_arrival $port_clock]

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Chain ends at speed
# ----------------------------------------------------------------------------
if {$mode ne "shift"} {
  # A chain head takes scan_in only while scan_en is high, and then clk runs
  # at the shift period, which shift mode times. In functional mode scan_en is
  # held low, and in capture mode it is low at both pulses, as the bound on
  # scan_en below and the OCC bench's spacing assertion keep it. The path keeps
  # one clk_shift period, tester budget included, as its bound. Hold stays
  # checked.
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_in*]

  # The tester strobes scan_out only while the chains shift, which shift mode
  # times. At speed a chain tail keeps one clk_shift period, tester budget
  # included, as its bound. Hold stays checked.
  set_max_delay $shift_period -ignore_clock_latency -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Scan enable in capture
# ----------------------------------------------------------------------------
if {$mode eq "capture"} {
  # scan_en reaches every scan enable of the partition. The OCC keeps clk
  # still from the last shift pulse to the launch pulse, and after scan_en
  # falls it waits for its synchronizer and eight more PLL cycles, so the
  # launch pulse comes at least ten periods after the fall reaches the top's
  # pin. The bound is the tester budget plus two periods, as at the top. Hold
  # stays checked.
  set_max_delay [expr {$scan_budget + 2 * $clock_period}] -ignore_clock_latency -from [get_ports scan_en]
}
