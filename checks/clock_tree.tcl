# ----------------------------------------------------------------------------
# clock_tree.tcl : insertion delay, skew and clock slew by mode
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

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# Names keep the database's escapes, so that get_pins matches them literally
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc plain {name} { string map {\\ {}} $name }

proc is_register {master} { regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName] }

# A clock gate whose enable and test enable the mode's constants both hold at
# 0 passes no edge, as the calibration macro's gate in the test modes. Its
# sinks are no sinks of the mode's tree, and the gates are listed.
set closed_gates {}
proc held_closed {inst} {
  foreach pin {ENA SE} {
    if {[sta::pin_sim_logic_value [get_pins [pin_name [$inst findITerm $pin]]]] ne "0"} {
      return 0
    }
  }
  if {[plain [$inst getName]] ni $::closed_gates} {
    lappend ::closed_gates [plain [$inst getName]]
  }
  return 1
}

# Clock network below a net: through buffers, inverters, gates and muxes, and
# through a clock gate from its CLK pin only, unless the gate is held closed.
# Fills pins (every pin on the tree) and returns the clock pins of registers
# and macros.
proc tree_sinks {root_net} {
  set sinks {}
  set nets [list $root_net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      lappend ::tree_pins [pin_name $iterm]
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register $master]} {
        lappend sinks [pin_name $iterm]
        continue
      }
      if {[string match ICG* [$master getName]] && ([[$iterm getMTerm] getName] ne "CLK" || [held_closed $inst])} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $sinks]
}

proc output_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

# ----------------------------------------------------------------------------
# Design at the corner
# ----------------------------------------------------------------------------
foreach name {CHECK_DEF CHECK_SDC} {
  if {![file exists $::env($name)]} {
    fail "missing input $::env($name)"
  }
}
foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# The timer passes no edge through a clock gate whose test enable is held at 1,
# as scan_en holds the SRAM gates in shift mode. Their test enables are set to
# 0 here, which leaves the gate's clock arc, and so the macro's arrival, as it is.
set sram_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set_case_analysis 0 [get_pins [$inst getName]/SE]
      incr sram_gates
      break
    }
  }
}

# The timing graph is built before the first arrival is asked for, which
# otherwise crashes the timer once a SPEF has been read
report_worst_slack -max > /dev/null
puts "$label: [file tail $::env(CHECK_DEF)] from [file dirname $::env(CHECK_DEF)], parasitics $parasitics"
puts "$label: test enable set to 0 at $sram_gates SRAM clock gates"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set tree_pins {}
foreach port {clk_smp clk_acq clk_fab clk_shift} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no clock port $port"
  }
  tree_sinks [$bterm getNet]
}

# The OCC output OR is where the generated clocks of capture mode stand
set domains [dict create \
  smp [tree_sinks [output_net u_occ_smp.u_clock_or.u_cell Y]] \
  acq [tree_sinks [output_net u_occ_acq.u_clock_or.u_cell Y]] \
  fab [tree_sinks [[$block findBTerm clk_fab] getNet]]]

puts "$label: [llength $closed_gates] clock gates held closed by the mode's constants[expr {[llength $closed_gates] ? ": [join $closed_gates {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Insertion delay and skew at the slow corner
# ----------------------------------------------------------------------------
set failures {}
if {$corner eq "ss"} {
  puts [format "%-6s %6s %10s %10s %9s %9s  %s" domain sinks latest_ps earliest_ps skew_ps ocv_ps "latest and earliest sinks"]
  dict for {domain sinks} $domains {
    if {![llength $sinks]} {
      fail "no clock sinks found in domain $domain"
    }
    set latest -1e30
    set earliest 1e30
    set earliest_early 1e30
    foreach name $sinks {
      set pin [get_pins $name]
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
        fail "no clock arrival at [plain $name]"
      }
      if {$late > $latest} {
        set latest $late
        set latest_sink [plain $name]
      }
      if {$late < $earliest} {
        set earliest $late
        set earliest_sink [plain $name]
      }
      set earliest_early [expr {min($earliest_early, $early)}]
    }
    set skew [expr {$latest - $earliest}]
    puts [format "%-6s %6d %10.1f %10.1f %9.1f %9.1f  %s" $domain [llength $sinks] $latest $earliest \
      $skew [expr {$latest - $earliest_early}] "$latest_sink $earliest_sink"]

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
foreach name [lsort -unique $tree_pins] {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [plain $name]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [plain $name]
  }
}
puts [format "clock tree pins %d, worst slew %.1f ps at %s" [llength [lsort -unique $tree_pins]] $worst_slew $worst_pin]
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
  puts "PASS $label: [join $judged {, }] within the limits"
}
exit 0
