# ----------------------------------------------------------------------------
# views_liberty.tcl : timing model of one mode at one corner
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Timer settings that the tool include gives
if {[info exists ::env(VIEWS_TIMER_COMMANDS)]} {
  eval $::env(VIEWS_TIMER_COMMANDS)
}

# The constraints hold no driving cell. One on a clock port would be counted
# into every arc of the model.
read_sdc $::env(VIEWS_MODE_SDC)

# ----------------------------------------------------------------------------
# Derates of the constraints
# ----------------------------------------------------------------------------
# The router puts the derates into the setup and hold checks of the model but
# not into its delay arcs, so those are scaled below by one early and one late
# factor. That is exact only where cells and nets share the factor and no
# clock-to-output path passes a cell with a derate of its own.
set channel [open $::env(VIEWS_MODE_SDC)]
set sdc_lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel

set factor {cell_delay {early 1.0 late 1.0} net_delay {early 1.0 late 1.0}}
set own_derate {}
foreach line $sdc_lines {
  if {![regexp {^\s*set_timing_derate\s} $line]} continue
  if {[regexp {get_lib_cells\s+\{?([^\]\}]+)} $line -> names]} {
    lappend own_derate {*}$names
    continue
  }
  if {[regexp {\[} $line] || [regexp -- {-(rise|fall|clock|data)\M} $line]} {
    error "views_liberty.tcl: no single factor for this derate: $line"
  }
  set words [regexp -all -inline {\S+} $line]
  set when  [expr {"-early" in $words ? "early" : "late"}]
  set types [lmap word $words { if {$word in {-cell_delay -net_delay}} { string range $word 1 end } else continue }]
  if {"-cell_check" in $words && ![llength $types]} continue
  if {![llength $types]} {
    set types {cell_delay net_delay}
  }
  foreach type $types {
    dict set factor $type $when [lindex $words end]
  }
}
foreach when {early late} {
  if {[dict get $factor cell_delay $when] != [dict get $factor net_delay $when]} {
    error "views_liberty.tcl: $when derates of cells and nets differ"
  }
}
set early [format %g [dict get $factor cell_delay early]]
set late  [format %g [dict get $factor cell_delay late]]

# No output may be reached through a cell with a derate of its own
set own_cells {}
foreach lib_cell [get_lib_cells -quiet [lsort -unique $own_derate]] {
  lappend own_cells {*}[get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *]
}
if {[llength $own_cells]} {
  set own_pins [get_pins -of_objects $own_cells -filter "direction == output"]
  set paths [find_timing_paths -through $own_pins -to [all_outputs] -path_delay max -unconstrained \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths]} {
    error "views_liberty.tcl: an output is reached through a cell with its own derate"
  }
}
puts "views_liberty.tcl: $::env(VIEWS_LIBRARY): delay arcs scaled by $early early and $late late, [llength $own_cells] cells with their own derate reach no output"

# ----------------------------------------------------------------------------
# Slews behind inputs held by the case settings
# ----------------------------------------------------------------------------
# OpenSTA, which times the flat block, counts the arcs from an input held
# constant into the slew of the gate's output. The router's timer leaves them
# out. At the fab clock mux, whose A2 sits on a 127 ps net, that made the
# capture clock of the AHB registers 1.06 ps earlier in the model (SS). Each
# such output and its loads therefore get the slews that the router finds
# with the case settings lifted, which is how OpenSTA counts them.
foreach line $sdc_lines {
  if {[regexp {^\s*(set_input_transition|set_driving_cell|set_drive)\M} $line]} {
    error "views_liberty.tcl: the model's tables set the port slews, not: $line"
  }
}
set case_lines [lsearch -all -inline -regexp $sdc_lines {^\s*set_case_analysis\s}]

set slew_kinds {slew_min_rise slew_max_rise slew_min_fall slew_max_fall}
proc pin_slews {pins} {
  set slews {}
  foreach pin $pins {
    dict set slews $pin [lmap kind $::slew_kinds { get_property $pin $kind }]
  }
  return $slews
}

# Outputs that switch while an input of their gate is held
set drivers [get_pins -hierarchical -filter "direction == output"]
set held_drivers {}
foreach driver $drivers {
  if {[sta::pin_sim_logic_value $driver] ne "X"} continue
  foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $input] ne "X"} {
      dict set held_drivers $driver [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      break
    }
  }
}
set router_slews [pin_slews [concat $drivers {*}[dict values $held_drivers]]]

# An output that no arrival reaches under the case settings, such as a clock
# gate whose enable they hold low, is left alone: no arc of the model passes it
proc unreached {pin} {
  expr {[tcl::mathfunc::max {*}[dict get $::router_slews $pin]] == 0.0}
}
foreach driver [dict keys $held_drivers] {
  if {[unreached $driver]} {
    dict unset held_drivers $driver
  }
}

foreach line $case_lines {
  uplevel #0 [regsub {^\s*set_case_analysis\s+\S+} $line unset_case_analysis]
}
set lifted_slews [pin_slews [concat $drivers {*}[dict values $held_drivers]]]
foreach line $case_lines {
  uplevel #0 $line
}

# Kinds in which the lifted slew is slower (max) or faster (min)
set changed {}
dict for {driver loads} $held_drivers {
  set kinds {}
  foreach kind $slew_kinds router [dict get $router_slews $driver] lifted [dict get $lifted_slews $driver] {
    set change [expr {[string match *max* $kind] ? $lifted - $router : $router - $lifted}]
    if {$change > 0.005} {
      lappend kinds $kind
    }
  }
  if {[llength $kinds]} {
    dict set changed $driver $kinds
  }
}

# A fixed slew is exact only while the held input's arc gives the slowest
# slew at every port slew of the tables, up to the libraries' 320 ps. Where
# the free input's arc is slower there, the output and its loads take that
# slower slew, which is pessimistic by at most the difference at ordinary
# port slews. A difference over the limit stops the model.
set table_slew 320
set raise_limit 0.5
set_input_transition $table_slew [all_inputs]
set steep_slews [pin_slews [dict keys $changed]]
set_input_transition 0 [all_inputs]
set raised {}
dict for {driver kinds} $changed {
  foreach kind $slew_kinds steep [dict get $steep_slews $driver] lifted [dict get $lifted_slews $driver] {
    if {$kind in $kinds && [string match *max* $kind] && $steep > $lifted + 0.005} {
      if {$steep > $lifted + $raise_limit} {
        error "views_liberty.tcl: [get_full_name $driver]: $kind [format %.2f $steep] ps at $table_slew ps port slews, over the [format %.2f $lifted] ps of its held input"
      }
      dict set raised $driver $kind [expr {$steep - $lifted}]
      puts "views_liberty.tcl: $::env(VIEWS_LIBRARY): [get_full_name $driver] $kind raised by [format %.2f [expr {$steep - $lifted}]] ps to its slew at $table_slew ps port slews"
    }
  }
}
proc raise_of {driver kind} {
  if {[dict exists $::raised $driver $kind]} {
    return [dict get $::raised $driver $kind]
  }
  return 0.0
}

set largest 0.0
set largest_pin none
dict for {driver kinds} $changed {
  foreach pin [concat [list $driver] [dict get $held_drivers $driver]] {
    foreach kind $kinds {
      regexp {slew_(min|max)_(rise|fall)} $kind -> bound edge
      set index [lsearch $slew_kinds $kind]
      set value [expr {[lindex [dict get $lifted_slews $pin] $index] + [raise_of $driver $kind]}]
      set_assigned_transition -$edge -$bound $value $pin
      set change [expr {abs($value - [lindex [dict get $router_slews $pin] $index])}]
      if {$change > $largest} {
        set largest $change
        set largest_pin "[get_full_name $pin] $kind"
      }
    }
  }
}

# Every corrected output and load now has its lifted slew. Elsewhere the
# lifted slews differ where the case settings stop a clock (the calibration
# macro in the test modes), which both timers do alike; the largest such
# difference is printed.
set apart 0.0
set apart_pin none
dict for {driver kinds} $changed {
  foreach pin [concat [list $driver] [dict get $held_drivers $driver]] {
    foreach kind $kinds {
      set index [lsearch $slew_kinds $kind]
      set difference [expr {abs([get_property $pin $kind] - [lindex [dict get $lifted_slews $pin] $index] - [raise_of $driver $kind])}]
      if {$difference > $apart} {
        set apart $difference
        set apart_pin "[get_full_name $pin] $kind"
      }
    }
  }
}
if {$apart > 0.05} {
  error "views_liberty.tcl: slews still [format %.2f $apart] ps off those with the case settings lifted ($apart_pin)"
}
set elsewhere 0.0
set elsewhere_pin none
foreach driver $drivers {
  if {[sta::pin_sim_logic_value $driver] ne "X" || [unreached $driver] || [dict exists $changed $driver]} continue
  foreach kind $slew_kinds lifted [dict get $lifted_slews $driver] {
    set difference [expr {abs([get_property $driver $kind] - $lifted)}]
    if {$difference > $elsewhere} {
      set elsewhere $difference
      set elsewhere_pin "[get_full_name $driver] $kind"
    }
  }
}
puts "views_liberty.tcl: $::env(VIEWS_LIBRARY): other outputs within [format %.3f $elsewhere] ps of their lifted slews ($elsewhere_pin)"
puts "views_liberty.tcl: $::env(VIEWS_LIBRARY): [dict size $changed] outputs behind held inputs take the slews of OpenSTA, largest change [format %.2f $largest] ps ($largest_pin), all within [format %.3f $apart] ps"

# ----------------------------------------------------------------------------
# Model as the router writes it
# ----------------------------------------------------------------------------
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name nlc $::env(VIEWS_UNDERATED)

# Slew axes within the port slews for which the fixed slews were proven
set channel [open $::env(VIEWS_UNDERATED)]
set model_text [read $channel]
close $channel
set axis_slew 0.0
foreach {template body} [regexp -all -inline {lu_table_template\s*\([^\)]*\)\s*\{([^\}]*)\}} $model_text] {
  foreach axis {1 2 3} {
    if {[regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable] && [string match *transition $variable]} {
      if {![regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
        error "views_liberty.tcl: no index_$axis in $template"
      }
      set axis_slew [expr {max($axis_slew, [tcl::mathfunc::max {*}[split $values ,]])}]
    }
  }
}
if {$axis_slew == 0 || $axis_slew > $table_slew} {
  file delete $::env(VIEWS_UNDERATED)
  error "views_liberty.tcl: slew axes reach [format %.2f $axis_slew] ps, the fixed slews hold up to $table_slew ps"
}

# ----------------------------------------------------------------------------
# Derates into the delay arcs
# ----------------------------------------------------------------------------
# The router gives each delay arc as two timing groups, the early one marked
# by an sdf_cond. Transition tables stay as they are.
set source [open $::env(VIEWS_UNDERATED)]
set target [open $::env(VIEWS_OUT) w]
set note "Every arc holds the block's OCV derates (delays x$early early and x$late late, checks as in sign-off). The chip must not derate the arcs of this cell again."
set scaled {early 0 late 0}
set scale 0
set group_type ""
set group_early 0
set group_tables 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*comment\s*:} $line]} {
    regsub {:.*$} $line ": \"$note\";" line
    puts $target "  /* $note */"
  } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group_type ""
    set group_early 0
    set group_tables 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> group_type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    if {$group_tables} {
      error "views_liberty.tcl: sdf_cond after a delay table"
    }
    set group_early 1
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
    switch $group_type {
      min_clock_tree_path { set when early }
      max_clock_tree_path { set when late }
      default             { set when [expr {$group_early ? "early" : "late"}] }
    }
    set scale [set $when]
    dict incr scaled $when
    incr group_tables
  } elseif {$scale && [regexp {^\s*\}} $line]} {
    set scale 0
  } elseif {$scale} {
    if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail]} {
      error "views_liberty.tcl: unparsed table line '$line'"
    }
    set values [lmap value [split $values ,] { format %.3f [expr {$value * $scale}] }]
    set line "$head[join $values ,]$tail"
  }
  puts $target $line
}
close $source
close $target

# Each early table has its late twin
if {[dict get $scaled early] != [dict get $scaled late] || [dict get $scaled late] == 0} {
  file delete $::env(VIEWS_OUT)
  error "views_liberty.tcl: [dict get $scaled early] early and [dict get $scaled late] late delay tables"
}
puts "views_liberty.tcl: $::env(VIEWS_LIBRARY): [dict get $scaled early] early and [dict get $scaled late] late delay tables scaled"
