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

  # Handshake registers that launch into the other side
  set fab_launch [get_cells {u_cdc.request_q* u_cdc.fab_ready_q* u_cdc.held_write* u_cdc.held_addr*
                             u_cdc.held_wdata* u_cdc.u_smp_ready_sync.second_stage*}]
  set smp_launch [get_cells {u_cdc.ack_q* u_cdc.armed* u_cdc.smp_ready_q* u_cdc.held_rdata* u_cdc.held_error*}]

  # Registers of each side. Ports are left out because in capture mode scan_out
  # is timed on clk_shift too, and a chain tail keeps its scan bound.
  set fab_registers [all_registers -cells -clock $fab_side]
  set smp_registers [all_registers -cells -clock $smp_side]

  # Request, fab reset state and the fab side's view of the smp reset state
  # pass two-flop synchronizers, and the held address, write flag and data are
  # read only after the synchronized request edge. One clk_smp period on every
  # path keeps the held data at least one synchronizer stage ahead of its
  # qualifier. The bound starts at these registers alone, so that scan paths on
  # clk_shift keep their own bounds in capture mode.
  set_max_delay $smp_period -ignore_clock_latency -from $fab_launch -to $smp_registers

  # The two domain clocks are asynchronous, so there is no hold relation
  set_false_path -hold -from $fab_launch -to $smp_registers

  # Acknowledge, armed flag and smp reset state pass two-flop synchronizers,
  # and the held read data and error flag are read only after the synchronized
  # acknowledge. The same bound of one clk_smp period applies, from these
  # registers alone.
  set_max_delay $smp_period -ignore_clock_latency -from $smp_launch -to $fab_registers

  # The two domain clocks are asynchronous, so there is no hold relation
  set_false_path -hold -from $smp_launch -to $fab_registers
}

# ----------------------------------------------------------------------------
# OCC sequence, smp to acq
# ----------------------------------------------------------------------------
# Done flag of the smp OCC and the first synchronizer stage that takes it
set occ_done  [get_cells u_occ_smp.done_q*]
set occ_start [get_cells u_occ_acq.u_start_sync.first_stage*]

# The smp OCC passes its done flag to the acq OCC through a two-flop
# synchronizer on clk_acq. One clk_smp period bounds that one path. The flag is
# held low in functional mode, where the bound selects no path.
set_max_delay $smp_period -ignore_clock_latency -from $occ_done -to $occ_start

# clk_smp and clk_acq are asynchronous, so there is no hold relation
set_false_path -hold -from $occ_done -to $occ_start

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# In functional mode a reset pin reaches only the two-flop synchronizer of its
# domain. In test mode it bypasses the synchronizer and is the synchronous reset
# of every register of its domain that has one, driven by the tester like a
# scan input, at most the scan budget after a clk_shift edge.
if {$mode eq "func"} {
  set reset_domains {smp acq fab}
  array set reset_bound [list smp $smp_period acq $acq_period fab $fab_period]
} else {
  set reset_domains {smp acq}
  set test_bound [expr {$shift_period - $scan_budget}]
  array set reset_bound [list smp $test_bound acq $test_bound]

  # The fab domain runs on clk_shift in test mode, so rst_fab_n is a clocked
  # input of that clock there, timed for setup and hold as scan_in is
  set_input_delay {*}[at_mean_arrival clk_shift] -max $scan_budget [get_ports rst_fab_n]
  set_input_delay {*}[at_mean_arrival clk_shift] -min 0            [get_ports rst_fab_n]
}

foreach domain $reset_domains {
  set reset_pin   [get_ports rst_${domain}_n]
  set reset_clock [get_clocks $interface_clock($domain)]

  # A reset pin is asynchronous to its domain clock. It settles within one
  # period of that clock in functional mode. In test mode the domain clock
  # pulses only in captures, which the tester starts after the pin is still,
  # so the bound is the rest of the clk_shift period after the scan budget.
  # The bound ends at the registers of its own domain.
  set_max_delay $reset_bound($domain) -ignore_clock_latency -from $reset_pin -to $reset_clock

  # A reset pin has no clock, so there is no hold relation
  set_false_path -hold -from $reset_pin -to $reset_clock
}
