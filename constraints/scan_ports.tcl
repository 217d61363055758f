# ----------------------------------------------------------------------------
# scan_ports.tcl : scan pin delays and bounds on scan paths
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Tester budget against clk_shift
set scan_budget 4000
set outside [at_mean_arrival clk_shift]

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Chains on other clocks
# ----------------------------------------------------------------------------
# The mode file lists in chain_clocks the domain clocks that are not clk_shift.
if {[llength $chain_clocks]} {
  set chain_domains [get_clocks $chain_clocks]

  # A chain head takes scan_in only while scan_en is high and its domain runs on
  # clk_shift, which shift mode times. In this mode the path keeps one clk_shift
  # period (tester budget included) as its bound.
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_in*] -to $chain_domains

  # scan_in and the chain heads share no clock edge in this mode, so no hold check
  set_false_path -hold -from [get_ports scan_in*] -to $chain_domains

  # The tester strobes scan_out only while shifting on clk_shift, which shift
  # mode times. In this mode a chain tail keeps one clk_shift period (tester
  # budget included) as its bound.
  set_max_delay $shift_period -ignore_clock_latency -from $chain_domains -to [get_ports scan_out*]

  # The chain tails and scan_out share no clock edge in this mode, so no hold check
  set_false_path -hold -from $chain_domains -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Scan enable in capture
# ----------------------------------------------------------------------------
if {$mode eq "capture"} {
  # Scan enables of the PLL domains, the partitions' scan enable pins, the
  # SRAM clock gates' test enables, and the OCC synchronizers of scan_en
  set pll_registers [all_registers -cells -clock [get_clocks {clk_smp_occ clk_acq_occ}]]
  set scan_en_loads [concat [get_pins -of_objects $pll_registers -filter "name == SE"] \
                            [get_pins g_branch*.u_branch/scan_en] \
                            [get_pins *.u_clock_gate.u_cell/SE] \
                            [get_pins u_occ_*.u_scan_en_sync.first_stage*/D]]

  # scan_en reaches the scan enables of the PLL domains, in the partitions
  # too, the SRAM clock gates and the OCC synchronizers. The gates are clocked
  # from the OCC output, which stays low from the last shift pulse to the
  # launch pulse. After scan_en falls, each OCC waits for the synchronizer and
  # eight more PLL cycles, so its launch pulse comes at least ten PLL cycles
  # after the fall reaches the pin. The bound is the tester budget plus two
  # clk_smp periods.
  set_max_delay [expr {$scan_budget + 2 * $smp_period}] -ignore_clock_latency -from [get_ports scan_en] -to $scan_en_loads

  # scan_en changes only while the OCCs keep the PLL legs closed, so it has no
  # hold relation to the PLL clocks
  set_false_path -hold -from [get_ports scan_en] -to $scan_en_loads
}
