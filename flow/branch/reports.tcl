# ----------------------------------------------------------------------------
# reports.tcl : timing, clock and area reports of a stage
# ----------------------------------------------------------------------------

# Worst and total slack and failing ends of each path group in each scene:
# one group for each clock, and the timer's own groups, of which "path delay"
# holds every path that set_max_delay bounds. The groups must together hold
# every path of the scene, or the report stops. Without corners the session's
# one scene is reported under the name given.
set ::timer_groups {{path delay} {gated clock} asynchronous}

proc timing_summary {file {corners {}} {single {func slow}}} {
  set scenes {}
  foreach mode $::modes {
    foreach corner $corners {
      lappend scenes [list $mode $corner [list -scenes ${mode}_$corner]]
    }
  }
  if {![llength $corners]} {
    set scenes [list [list {*}$single {}]]
  }

  set summary [open $file w]
  puts $summary [format "%-8s %-6s %-12s %10s %10s %8s %10s %10s %8s" \
    mode corner clock setup_wns setup_tns setup_n hold_wns hold_tns hold_n]
  foreach scene $scenes {
    lassign $scene mode corner scene_options
    if {[llength $corners]} {
      set_mode $mode
    }
    set groups [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] $::timer_groups]
    set grouped {max 0 min 0}
    foreach group $groups {
      set line [format "%-8s %-6s %-12s" $mode $corner [string map {" " _} $group]]
      foreach kind {max min} {
        set worst ""
        set total 0.0
        set failing 0
        set paths [find_timing_paths -path_group [list $group] -path_delay $kind {*}$scene_options \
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
      set every [llength [find_timing_paths -path_delay $kind {*}$scene_options -group_path_count 100000 \
                            -endpoint_path_count 1]]
      if {$every != [dict get $grouped $kind]} {
        close $summary
        error "reports.tcl: $mode $corner $kind has $every paths, of which the groups reported hold [dict get $grouped $kind]"
      }
    }
  }
  if {[llength $corners]} {
    set_mode [lindex $::modes 0]
  }
  close $summary
}

# Ten worst setup paths of each clock and of the bounded paths, and three
# hold paths, in the main mode
proc worst_paths {prefix scene_options} {
  foreach group [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] {{path delay}}] {
    report_checks -path_group [list $group] -path_delay max -group_path_count 10 {*}$scene_options \
      -fields {fanout cap slew} -digits 1 > ${prefix}_[string map {" " _} $group].rpt
  }
  report_checks -path_delay min -group_path_count 3 {*}$scene_options -digits 1 > [file dirname $prefix]/hold.rpt
}

# Earliest and latest clock arrival at the registers and the skew between
# registers that share paths, derates included, from the timer's own reports
proc clock_summary {file corners} {
  set details [open [file rootname $file]_scenes.rpt w]
  set report [open $file w]
  puts $report [format "%-8s %-6s %-10s %12s %12s %10s" mode corner clock earliest_ps latest_ps skew_ps]
  foreach mode $::modes {
    set_mode $mode
    foreach corner $corners {
      foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        with_output_to_variable latency [list report_clock_latency -clocks $clock -scenes ${mode}_$corner -digits 1]
        with_output_to_variable skew [list report_clock_skew -clocks $clock -scenes ${mode}_$corner -digits 1]
        puts $details "==== $mode $corner $clock\n$latency\n$skew"
        set earliest none
        set latest   none
        regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency -> earliest latest
        set spread none
        if {[regexp {([-0-9.]+) source latency.*?([-0-9.]+) target latency.*?([-0-9.]+) CRPR} $skew -> source target crpr]} {
          set spread [format %.1f [expr {$source + $target + $crpr}]]
        }
        puts $report [format "%-8s %-6s %-10s %12s %12s %10s" $mode $corner $clock $earliest $latest $spread]
      }
    }
  }
  set_mode [lindex $::modes 0]
  close $report
  close $details
}

# Cells, area and threshold mix, fillers and spares counted apart
proc utilization_report {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set cells 0
  set spares 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::filler_cells} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set report [open $file w]
  puts $report [format "%-24s %10d" "cells" $cells]
  puts $report [format "%-24s %10d" "spare and tie cells" $spares]
  puts $report [format "%-24s %10.1f um2" "cell area with taps" $cell_area]
  puts $report [format "%-24s %10.1f um2" "core area" $core_area]
  puts $report [format "%-24s %10.2f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
  puts $report [format "%-24s %10.2f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
  close $report
}
