# ----------------------------------------------------------------------------
# exception_table.tcl : endpoints of each timing exception in one mode
# ----------------------------------------------------------------------------
# Run by OpenSTA from the repository root. TABLE_SDC, TABLE_LIBS,
# TABLE_NETLIST, TABLE_SPEF and TABLE_OUT come from constraints.mk.

namespace eval exception_table {
  variable calls {}
  variable root  [pwd]
  variable many  10000000
}

# ----------------------------------------------------------------------------
# Design and parasitics at the slow corner
# ----------------------------------------------------------------------------
foreach library $env(TABLE_LIBS) {
  read_liberty $library
}
read_verilog $env(TABLE_NETLIST)
link_design nlc
read_spef $env(TABLE_SPEF)

# ----------------------------------------------------------------------------
# Recording of the SDC
# ----------------------------------------------------------------------------
# False and multicycle paths are applied only after every reach is counted, so
# that a hold cut still shows the paths that it selects.
set exception_table::held_back {set_false_path set_multicycle_path}
set exception_table::recorded  {set_max_delay set_min_delay set_false_path set_multicycle_path
                                set_case_analysis set_disable_timing set_logic_dc set_logic_zero
                                set_logic_one}

proc exception_table::site {} {
  variable root
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set file [dict get $frame file]
      if {[string first $root/ $file] == 0} {
        set file [string range $file [string length $root/] end]
      }
      return $file:[dict get $frame line]
    }
  }
  return unknown
}

# OpenSTA finds the SDC line of a command by reading the frames above it as
# lists, so the command is passed on as a plain list.
proc exception_table::apply {command arguments} {
  uplevel #0 [linsert $arguments 0 ::exception_table::real_$command]
}

proc exception_table::record {command arguments} {
  variable calls
  variable held_back
  lappend calls [list $command [site] $arguments]
  if {$command ni $held_back} {
    apply $command $arguments
  }
}

foreach command $exception_table::recorded {
  rename ::$command ::exception_table::real_$command
  proc ::$command {args} "exception_table::record $command \$args"
}

source $env(TABLE_SDC)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
set exception_table::out [open $env(TABLE_OUT) w]

proc exception_table::emit {args} {
  variable out
  puts $out [join $args \t]
}

# Path filters of an exception, in the options of find_timing_paths
proc exception_table::filter {arguments} {
  set filter {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word eq "-comment"} {
      incr at
    }
  }
  return $filter
}

# First value that is not an option
proc exception_table::value {arguments} {
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$|^-comment$} $word]} {
      incr at
    } elseif {![string match -* $word]} {
      return $word
    }
  }
  return ""
}

proc exception_table::flags {arguments} {
  set found {}
  foreach word $arguments {
    if {$word in {-setup -hold -rise -fall -ignore_clock_latency -start -end}} {
      lappend found $word
    }
  }
  join $found " "
}

proc exception_table::describe {objects} {
  set words {}
  foreach object $objects {
    lappend words "[string tolower [sta::object_type $object]]:[sta::get_full_name $object]"
  }
  join $words " "
}

proc exception_table::ends {path_delay filter} {
  variable many
  find_timing_paths -path_delay $path_delay -group_path_count $many -endpoint_path_count 1 {*}$filter
}

proc exception_table::clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  sta::get_full_name $clock
}

proc exception_table::pin_name {pin} {
  if {$pin in {NULL {}}} {
    return -
  }
  sta::get_full_name $pin
}

# ----------------------------------------------------------------------------
# Reach: endpoints of the paths that each exception selects
# ----------------------------------------------------------------------------
# Counted with the delay bounds read and the cuts held back, as sign-off counts.
set exception_table::exceptions {}
set index 0
foreach call $exception_table::calls {
  lassign $call command site arguments
  if {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    exception_table::emit note $command $site [exception_table::describe [lindex $arguments end]]
    continue
  }
  set filter [exception_table::filter $arguments]
  set reach  [dict create]
  set maximum [dict create]
  set minimum [dict create]
  foreach path_delay {max min} {
    foreach end [exception_table::ends $path_delay $filter] {
      set pin [exception_table::pin_name [$end pin]]
      dict set reach $pin 1
      dict set [expr {$path_delay eq "max" ? "maximum" : "minimum"}] $pin 1
    }
  }
  set from    [exception_table::describe [dict get [dict merge {-from {}} $filter] -from]]
  set to      [exception_table::describe [dict get [dict merge {-to {}} $filter] -to]]
  set through [exception_table::describe [dict get [dict merge {-through {}} $filter] -through]]
  exception_table::emit exception $index $command $site [exception_table::value $arguments] \
    [exception_table::flags $arguments] $from $to $through \
    [dict size $reach] [dict size $maximum] [dict size $minimum]
  lappend exception_table::exceptions [list $index $command $site $arguments $filter $minimum]
  incr index
}

# ----------------------------------------------------------------------------
# Cuts applied
# ----------------------------------------------------------------------------
foreach call $exception_table::calls {
  lassign $call command site arguments
  if {$command in $exception_table::held_back} {
    exception_table::apply $command $arguments
  }
}

# ----------------------------------------------------------------------------
# Endpoints bound by each delay limit, and hold checks cut by each false path
# ----------------------------------------------------------------------------
# A delay limit binds an endpoint when the worst path that it selects there is
# timed against a path delay. The bound of that path (its required time plus
# the check's margin) tells which limit it is where two of them overlap.
foreach exception $exception_table::exceptions {
  lassign $exception index command site arguments filter minimum
  if {$command in {set_max_delay set_min_delay}} {
    set path_delay [expr {$command eq "set_max_delay" ? "max" : "min"}]
    foreach end [exception_table::ends $path_delay $filter] {
      set start [get_property $end startpoint]
      set bound -
      if {[$end is_path_delay]} {
        set bound [format %.1f [expr {([$end data_required_time] + [$end margin]) * 1e12}]]
      }
      exception_table::emit end $index [exception_table::pin_name [$end pin]] \
        [exception_table::pin_name $start] [exception_table::clock_name [get_property $end startpoint_clock]] \
        [exception_table::clock_name [get_property $end endpoint_clock]] [$end is_path_delay] $bound
    }
  } elseif {$command eq "set_false_path"} {
    set kept [dict create]
    foreach end [exception_table::ends min $filter] {
      dict set kept [exception_table::pin_name [$end pin]] 1
    }
    set cut 0
    foreach pin [dict keys $minimum] {
      if {![dict exists $kept $pin]} {
        incr cut
      }
    }
    exception_table::emit cut $index $cut
  }
}

# ----------------------------------------------------------------------------
# Register paths inside one clock that an exception can select
# ----------------------------------------------------------------------------
# An exception selects a register path only if its -from matches the launching
# register or clock and its -to the capturing one.
proc exception_table::side_matches {objects family registers} {
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock {
        if {[sta::get_full_name $object] in $family} {
          return 1
        }
      }
      Instance {
        if {[dict exists $registers [sta::get_full_name $object]]} {
          return 1
        }
      }
      Pin {
        if {[dict exists $registers [sta::get_full_name [$object instance]]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set families {}
foreach clock [all_clocks] {
  set name [sta::get_full_name $clock]
  if {[regexp {^(clk_smp|clk_acq)} $name -> base]} {
    dict lappend families $base $name
    foreach register [all_registers -clock $clock -cells] {
      dict set registers($base) [sta::get_full_name $register] 1
    }
  }
}
foreach exception $exception_table::exceptions {
  lassign $exception index command site arguments filter minimum
  set from [dict get [dict merge {-from {}} $filter] -from]
  set to   [dict get [dict merge {-to {}} $filter] -to]
  dict for {base family} $families {
    set inside [expr {(![llength $from] || [exception_table::side_matches $from $family $registers($base)])
                      && (![llength $to] || [exception_table::side_matches $to $family $registers($base)])}]
    exception_table::emit inside $index $base $inside
  }
}

# ----------------------------------------------------------------------------
# Endpoints between each two clocks, clocked or bounded
# ----------------------------------------------------------------------------
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set clocked 0
    set bounded 0
    foreach end [exception_table::ends max [list -from $launch -to $capture]] {
      if {[$end is_path_delay]} {
        incr bounded
      } else {
        incr clocked
      }
    }
    if {$clocked + $bounded} {
      exception_table::emit clocks [sta::get_full_name $launch] [sta::get_full_name $capture] $clocked $bounded
    }
  }
}

# ----------------------------------------------------------------------------
# Endpoints timed in the mode
# ----------------------------------------------------------------------------
set timed 0
foreach end [exception_table::ends max {}] {
  incr timed
}
exception_table::emit timed $timed

close $exception_table::out
