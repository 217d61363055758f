# ----------------------------------------------------------------------------
# clock_tree.tcl : insertion, skew and clock slew across both levels
# ----------------------------------------------------------------------------

# Limits of the specification (ps)
set insertion_limit 380.0
set skew_limit      60.0

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label  "clock_tree $mode $corner"

# Clock-path slew limits that the mode's constraints set, recorded as they are read
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
    lappend ::clock_slew_limits [lindex $values 0]
  }
  sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] linked_design.tcl]

proc cell_name {pin} { get_property [$pin instance] ref_name }

proc is_register {cell} { regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell }

proc is_macro {cell} { string match fakeram* $cell }

# Names of a list that lie inside a copy, or in none of the copies
proc in_copy {name copy} {
  string equal -length [string length "$copy/"] "$copy/" $name
}

proc inside {names copy} {
  lmap name $names { expr {[in_copy $name $copy] ? $name : [continue]} }
}

proc outside {names copies} {
  set found {}
  foreach name $names {
    set top 1
    foreach copy $copies {
      if {[in_copy $name $copy]} {
        set top 0
      }
    }
    if {$top} {
      lappend found $name
    }
  }
  return $found
}

proc output_pins {instance} { get_pins -of_objects $instance -filter "direction == output" }

# Leaf pins on the net of a leaf pin or a port, through every level
proc net_pins {net} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc root_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [get_nets -of_objects $pin]
  }
  if {[get_ports -quiet $name] eq ""} {
    fail "no clock root $name"
  }
  return [get_nets $name]
}

# A clock gate whose enable and test enable the mode's constants both hold at
# 0 passes no edge, as the calibration macro's gate in the test modes. Its
# sinks are no sinks of the mode's tree, and the gates are listed.
set closed_gates {}
proc held_closed {instance} {
  set name [get_full_name $instance]
  foreach pin {ENA SE} {
    if {[sta::pin_sim_logic_value [get_pins $name/$pin]] ne "0"} {
      return 0
    }
  }
  if {$name ni $::closed_gates} {
    lappend ::closed_gates $name
  }
  return 1
}

# Clock network below a root: through buffers, inverters, gates and muxes,
# and through a clock gate from its CLK pin only, unless the gate is held
# closed. Every pin on the way goes into tree_pins, and the clock pins of
# registers and macros are returned.
proc tree_sinks {root} {
  set sinks {}
  set nets [list [root_net $root]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [net_pins $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend ::tree_pins $name
      if {![$pin is_load]} continue
      set cell [cell_name $pin]
      if {[is_register $cell] || [is_macro $cell]} {
        lappend sinks $name
        continue
      }
      set instance [$pin instance]
      if {[string match ICG* $cell] && ([get_property $pin lib_pin_name] ne "CLK" || [held_closed $instance])} continue
      foreach output [output_pins $instance] {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return [lsort -unique $sinks]
}

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# The timer passes no edge through a clock gate whose test enable is held at 1,
# as scan_en holds the SRAM gates in shift mode. Their test enables are set to
# 0 here, which leaves the gate's clock arc, and so the macro's arrival, as it is.
# The walk from the gate passes the buffers that the tree builder may put
# before the macro.
proc drives_macro {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [net_pins $net] {
      if {![$load is_load]} continue
      set cell [cell_name $load]
      if {[is_macro $cell]} {
        return 1
      }
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [output_pins [$load instance]] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return 0
}

set sram_gates 0
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set gated [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/GCLK]]
  if {$gated eq ""} continue
  if {[drives_macro $gated]} {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
    incr sram_gates
  }
}

# The graph is built before the first arrival is read
with_output_to_variable unused [list report_worst_slack -max]
puts "$label: test enable set to 0 at $sram_gates SRAM clock gates"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set tree_pins {}
foreach port {clk_smp clk_acq clk_fab clk_shift} {
  tree_sinks $port
}

# The OCC output OR is where the generated clocks of capture mode stand
set domains [dict create \
  smp [tree_sinks u_occ_smp.u_clock_or.u_cell/Y] \
  acq [tree_sinks u_occ_acq.u_clock_or.u_cell/Y] \
  fab [tree_sinks clk_fab]]

puts "$label: [llength $closed_gates] clock gates held closed by the mode's constants[expr {[llength $closed_gates] ? ": [join $closed_gates {, }]" : ""}]"

# Every sink of the smp domain inside a copy of the block
dict for {domain sinks} $domains {
  foreach copy $copies {
    set count [llength [inside $sinks $copy]]
    if {$domain eq "smp" && !$count} {
      fail "no smp sink found inside $copy"
    }
    if {$domain ne "smp" && $count} {
      fail "$count $domain sinks inside $copy, whose one clock is clk_smp"
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew at the slow corner
# ----------------------------------------------------------------------------
# Arrivals of a list of sinks: {latest sink earliest sink earliest_early}
proc arrivals {sinks} {
  set latest -1e30
  set earliest 1e30
  set earliest_early 1e30
  foreach name $sinks {
    set pin [get_pins $name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
      fail "no clock arrival at $name"
    }
    if {$late > $latest} {
      set latest $late
      set latest_sink $name
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_sink $name
    }
    set earliest_early [expr {min($earliest_early, $early)}]
  }
  list $latest $latest_sink $earliest $earliest_sink $earliest_early
}

set row_format "%-24s %6s %10s %10s %9s %9s  %s"
set failures {}
if {$corner eq "ss"} {
  puts [format $row_format sinks count latest_ps earliest_ps skew_ps ocv_ps "latest and earliest sinks"]
  dict for {domain sinks} $domains {
    if {![llength $sinks]} {
      fail "no clock sinks found in domain $domain"
    }
    lassign [arrivals $sinks] latest latest_sink earliest earliest_sink earliest_early
    set skew [expr {$latest - $earliest}]
    puts [format $row_format $domain [llength $sinks] [format %.1f $latest] [format %.1f $earliest] \
      [format %.1f $skew] [format %.1f [expr {$latest - $earliest_early}]] "$latest_sink $earliest_sink"]

    # The smp sinks of each level, so that the balance of the copies shows
    if {$domain eq "smp"} {
      set groups [list "  top" [outside $sinks $copies]]
      foreach copy $copies {
        lappend groups "  $copy" [inside $sinks $copy]
      }
      foreach {group members} $groups {
        lassign [arrivals $members] group_latest group_latest_sink group_earliest group_earliest_sink group_early
        puts [format $row_format $group [llength $members] [format %.1f $group_latest] [format %.1f $group_earliest] \
          [format %.1f [expr {$group_latest - $group_earliest}]] [format %.1f [expr {$group_latest - $group_early}]] \
          "$group_latest_sink $group_earliest_sink"]
      }
    }

    # The fab domain passes no OCC, so its figures are shown and not judged
    if {$domain eq "fab"} continue
    if {$latest > $insertion_limit} {
      lappend failures "$domain insertion [format %.1f $latest] ps over $insertion_limit"
    }
    if {$skew > $skew_limit} {
      lappend failures "$domain skew [format %.1f $skew] ps over $skew_limit"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock-path slew at every corner
# ----------------------------------------------------------------------------
set worst_slew 0.0
set worst_pin ""
set tree_pins [lsort -unique $tree_pins]
foreach name $tree_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
puts [format "clock tree pins %d, worst slew %.1f ps at %s" [llength $tree_pins] $worst_slew $worst_pin]
if {[llength $clock_slew_limits]} {
  set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
  if {$worst_slew > $slew_limit} {
    lappend failures "clock slew [format %.1f $worst_slew] ps over $slew_limit at $worst_pin"
  }
} else {
  puts "$label: the constraints set no clock-path slew limit, slew not judged"
}

if {[llength $failures]} {
  fail [join $failures ", "]
}
set judged [expr {$corner eq "ss" ? [list "insertion" "skew"] : {}}]
if {[llength $clock_slew_limits]} {
  lappend judged "clock slew"
}
if {![llength $judged]} {
  puts "PASS $label: nothing is judged at this corner without a clock-path slew limit"
} else {
  puts "PASS $label: [join $judged {, }] over both levels within the limits"
}
exit 0
