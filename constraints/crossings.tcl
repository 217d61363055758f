# ----------------------------------------------------------------------------
# crossings.tcl : clock crossings and asynchronous reset pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Register handshake, fab and smp
# ----------------------------------------------------------------------------
# Both sides run on clk_shift in shift mode, where there is no crossing.
if {$interface_clock(fab) ne $interface_clock(smp)} {
  set fab_side [get_clocks $interface_clock(fab)]
  set smp_side [get_clocks $interface_clock(smp)]

  # Request and fab reset state pass two-flop synchronizers, and the held
  # address, write flag and data are read only after the synchronized request
  # edge. One clk_smp period on every path keeps the held data at least one
  # synchronizer stage ahead of its qualifier.
  set_max_delay $smp_period -ignore_clock_latency -from $fab_side -to $smp_side

  # The two domain clocks are asynchronous, so there is no hold relation
  set_false_path -hold -from $fab_side -to $smp_side

  # Acknowledge and smp reset state pass two-flop synchronizers, and the held
  # read data and error flag are read only after the synchronized acknowledge.
  # The same bound of one clk_smp period applies.
  set_max_delay $smp_period -ignore_clock_latency -from $smp_side -to $fab_side

  # The two domain clocks are asynchronous, so there is no hold relation
  set_false_path -hold -from $smp_side -to $fab_side
}

# ----------------------------------------------------------------------------
# OCC sequence, smp to acq
# ----------------------------------------------------------------------------
# The smp OCC passes its done flag to the acq OCC through a two-flop
# synchronizer on clk_acq. One clk_smp period bounds it.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_acq]

# clk_smp and clk_acq are asynchronous, so there is no hold relation
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_acq]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# In functional mode a reset pin reaches only the two-flop synchronizer of its
# domain. In test mode it bypasses the synchronizer, and the tester drives it
# like a scan input, at most the scan budget after a clk_shift edge.
if {$mode eq "func"} {
  array set reset_bound [list rst_smp_n $smp_period rst_acq_n $acq_period rst_fab_n $fab_period]
} else {
  set test_bound [expr {$shift_period - $scan_budget}]
  array set reset_bound [list rst_smp_n $test_bound rst_acq_n $test_bound rst_fab_n $test_bound]
}

foreach reset_pin {rst_smp_n rst_acq_n rst_fab_n} {
  # A reset pin is asynchronous. It settles within one period of its domain
  # clock in functional mode, and within the rest of the clk_shift period in
  # test mode.
  set_max_delay $reset_bound($reset_pin) -ignore_clock_latency -from [get_ports $reset_pin]

  # A reset pin has no clock, so there is no hold relation
  set_false_path -hold -from [get_ports $reset_pin]
}
