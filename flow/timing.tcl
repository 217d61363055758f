# ----------------------------------------------------------------------------
# timing.tcl : timing, clock and partition reports of the stages
# ----------------------------------------------------------------------------

# Worst and total slack and failing ends of each path group in each scene:
# one group for each clock, and the timer's own groups, of which "path delay"
# holds every path that set_max_delay bounds. The groups must together hold
# every path of the scene, or the report stops.
set ::timer_groups {{path delay} {gated clock} asynchronous}

proc timing_summary {file} {
  set summary [open $file w]
  puts $summary [format "%-8s %-6s %-12s %10s %10s %8s %10s %10s %8s" \
    mode corner clock setup_wns setup_tns setup_n hold_wns hold_tns hold_n]
  foreach mode $::modes {
    set_mode $mode
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set groups [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] $::timer_groups]
      set grouped {max 0 min 0}
      foreach group $groups {
        set line [format "%-8s %-6s %-12s" $mode $corner [string map {" " _} $group]]
        foreach kind {max min} {
          set worst ""
          set total 0.0
          set failing 0
          set paths [find_timing_paths -path_group [list $group] -path_delay $kind -scenes $scene \
                       -group_path_count 100000 -endpoint_path_count 1]
          dict incr grouped $kind [llength $paths]
          foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
            if {$slack < 0} {
              set total [expr {$total + $slack}]
              incr failing
            }
          }
          append line [format " %10s %10.1f %8d" [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $total $failing]
        }
        puts $summary $line
      }
      foreach kind {max min} {
        set every [llength [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 \
                              -endpoint_path_count 1]]
        if {$every != [dict get $grouped $kind]} {
          close $summary
          error "timing.tcl: $scene $kind has $every paths, of which the groups reported hold [dict get $grouped $kind]"
        }
      }
    }
  }
  set_mode [lindex $::modes 0]
  close $summary
}

# ----------------------------------------------------------------------------
# Clock arrival across the levels
# ----------------------------------------------------------------------------
# Clock tree delay inside the partition, {earliest latest} in ps for a
# rising clock of the given slew, from the min and max_clock_tree_path tables
# of its timing view
proc partition_tree_delay {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set templates [dict create]
  set template_pattern {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\x7d]*index_1\s*\(\s*"([^"]*)"}
  foreach {all name index} [regexp -all -inline $template_pattern $text] {
    dict set templates $name [split [string map {" " ""} $index] ,]
  }
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set table_pattern {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}
    if {![regexp -indices "timing_type\\s*:\\s*$kind\\s*;" $text found] ||
        ![regexp -start [lindex $found 1] $table_pattern $text -> template values]} {
      error "timing.tcl: no $kind in $lib_file"
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar" || [llength $values] == 1} {
      lappend delays [lindex $values 0]
      continue
    }
    set index [dict get $templates $template]
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} {
      incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $delays
}

# Arrival {early late} of a clock's rising edge at a pin in a scene, in ps,
# as the timer reports it, derates included
proc pin_clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late]
}

# Earliest and latest arrival of a clock's rising edge at the top's own
# registers, macros and clock gates aside, {earliest latest earliest_late}
# in ps, the last being the earliest arrival at the late derate
proc register_arrivals {clock scene} {
  set low ""
  set high ""
  set late_low ""
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master] || $master eq $::partition_master} continue
    set arrival [pin_clock_arrival [get_full_name $pin] $clock $scene]
    if {$arrival eq ""} continue
    lassign $arrival early late
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$late_low eq "" || $late < $late_low} {
      set late_low $late
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  return [list $low $high $late_low]
}

# Earliest and latest arrival of each clock at the registers and SRAMs of
# the top, and at the registers inside each partition, which is the arrival
# at its clock pin plus its own insertion delay. The last two columns span
# the registers of both levels: from the earliest early arrival to the latest
# late one, and between late arrivals alone, which leaves the derates' spread
# out as a skew between registers that share the tree would.
proc clock_summary {file} {
  set details [open [file rootname $file]_scenes.rpt w]
  set report [open $file w]
  puts $report [format "%-8s %-6s %-12s %12s %12s %10s %12s %12s %13s %10s %10s" \
    mode corner clock earliest_ps latest_ps skew_ps partition_ps inside_ps top_regs_ps levels_ps late_ps]
  foreach mode $::modes {
    set_mode $mode
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        with_output_to_variable latency [list report_clock_latency -clocks $clock -scenes $scene -digits 1]
        with_output_to_variable skew [list report_clock_skew -clocks $clock -scenes $scene -digits 1]
        puts $details "==== $mode $corner $clock\n$latency\n$skew"
        set earliest none
        set latest   none
        regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency -> earliest latest
        set spread none
        if {[regexp {([-0-9.]+) source latency.*?([-0-9.]+) target latency.*?([-0-9.]+) CRPR} $skew -> source target crpr]} {
          set spread [format %.1f [expr {$source + $target + $crpr}]]
        }

        # Registers inside the partitions: the arrival at each clock pin and
        # the partition's own tree, whose view carries its own derates
        set pin_arrivals {}
        set inside {}
        set inside_late {}
        foreach inst [get_cells -filter "ref_name == $::partition_master"] {
          set pin [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"]
          set arrival [pin_clock_arrival [get_full_name $pin] $clock $scene]
          if {$arrival eq ""} continue
          lassign $arrival early late
          set slew [get_property $pin slew_max_rise]
          lassign [partition_tree_delay [partition_lib $corner] $slew] tree_early tree_late
          lappend pin_arrivals [format %.1f $late]
          lappend inside [expr {$early + $tree_early}] [expr {$late + $tree_late}]
          lappend inside_late [list [expr {$late + $tree_early}]]
        }
        set pins_text [expr {[llength $pin_arrivals] ? [join $pin_arrivals /] : "-"}]
        set inside_text "-"
        set top_text "-"
        set levels "-"
        set late_levels "-"
        if {[llength $inside]} {
          set low  [tcl::mathfunc::min {*}$inside]
          set high [tcl::mathfunc::max {*}$inside]
          set late_low [tcl::mathfunc::min {*}[lmap value $inside_late { lindex $value 0 }]]
          set inside_text [format "%.1f-%.1f" $low $high]
          lassign [register_arrivals $clock $scene] top_low top_high top_late_low
          if {$top_low ne ""} {
            set top_text [format "%.1f-%.1f" $top_low $top_high]
            set levels [format %.1f [expr {max($high, $top_high) - min($low, $top_low)}]]
            set late_levels [format %.1f [expr {max($high, $top_high) - min($late_low, $top_late_low)}]]
          }
        }
        puts $report [format "%-8s %-6s %-12s %12s %12s %10s %12s %12s %13s %10s %10s" $mode $corner $clock \
          $earliest $latest $spread $pins_text $inside_text $top_text $levels $late_levels]
      }
    }
  }
  set_mode [lindex $::modes 0]
  close $report
  close $details
}

# ----------------------------------------------------------------------------
# Paths through the partition pins
# ----------------------------------------------------------------------------
# Worst setup slack into each partition's inputs and out of its outputs, the
# failing ends, and the worst paths of each in full
proc partition_paths {file {scenes {}}} {
  set options [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
  set summary [open $file w]
  puts $summary [format "%-24s %-4s %10s %8s  %s" partition side wns_ps failing "worst path"]
  set details [open [file rootname $file]_paths.rpt w]
  foreach inst [get_cells -filter "ref_name == $::partition_master"] {
    set name [get_full_name $inst]
    set pins [get_pins -of_objects $inst]
    set inputs  [lsearch -all -inline -not [lmap pin $pins { expr {[get_property $pin direction] eq "input" ? $pin : ""} }] ""]
    set outputs [lsearch -all -inline -not [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : ""} }] ""]
    foreach side {in out} ends [list $inputs $outputs] {
      set where [expr {$side eq "in" ? "-to" : "-through"}]
      set paths [find_timing_paths $where $ends -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$options]
      set worst ""
      set worst_path ""
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_path $path
        }
        if {$slack < 0} {
          incr failing
        }
      }
      if {$worst_path eq ""} {
        puts $summary [format "%-24s %-4s %10s %8d" $name $side none 0]
        continue
      }
      puts $summary [format "%-24s %-4s %10.1f %8d  %s -> %s" $name $side $worst $failing \
        [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
      with_output_to_variable text [list report_checks $where $ends -path_delay max -group_path_count 3 \
        -fields {fanout cap slew} -digits 1 {*}$options]
      puts $details "==== $name $side\n$text"
    }
  }
  close $details
  close $summary
}

# Worst setup paths of each clock and of the bounded paths in one scene, in full
proc worst_paths {directory scene} {
  foreach group [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] {{path delay}}] {
    with_output_to_variable text [list report_checks -path_group [list $group] -path_delay max -group_path_count 5 \
      -scenes $scene -fields {fanout cap slew} -digits 1]
    set channel [open $directory/paths_[string map {" " _} $group].rpt w]
    puts $channel $text
    close $channel
  }
}
