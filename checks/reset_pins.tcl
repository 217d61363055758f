# ----------------------------------------------------------------------------
# reset_pins.tcl : test-mode timing of the reset pins
# ----------------------------------------------------------------------------

set label "reset_pins"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# Ends reached from a port in each path group, {group count} pairs, for one
# kind of check
proc path_groups {port kind} {
  set counts [dict create]
  foreach group {clk_shift {path delay}} {
    set paths [find_timing_paths -from [get_ports $port] -path_group [list $group] -path_delay $kind \
                 -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths]} {
      dict set counts $group [llength $paths]
    }
  }
  return $counts
}

foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP_NAME)

set sdc_dir $::env(CHECK_SDC_DIR)
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-8s %-10s %-5s  %s" mode port check groups]
foreach mode {shift capture} {
  read_sdc $sdc_dir/nlc_$mode.sdc

  # rst_fab_n is a clocked input of clk_shift, with setup and hold ends in
  # that clock's group and none in the group of bounded paths
  foreach kind {min max} {
    set groups [path_groups rst_fab_n $kind]
    puts $report [format "%-8s %-10s %-5s  %s" $mode rst_fab_n $kind $groups]
    if {![dict exists $groups clk_shift]} {
      fail "$mode: rst_fab_n has no [expr {$kind eq "min" ? "hold" : "setup"}] check against clk_shift"
    }
    if {[dict exists $groups {path delay}]} {
      fail "$mode: rst_fab_n is still bounded by set_max_delay"
    }
  }

  # The other two pins keep their bound and no hold check
  foreach port {rst_smp_n rst_acq_n} {
    set groups [path_groups $port max]
    puts $report [format "%-8s %-10s %-5s  %s" $mode $port max $groups]
    if {![dict exists $groups {path delay}]} {
      fail "$mode: $port has no set_max_delay bound"
    }
  }
}
close $report
puts "PASS $label: rst_fab_n timed against clk_shift for setup and hold in shift and capture"
