# ----------------------------------------------------------------------------
# final.tcl : fillers, final database, DEF, netlist and reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
set filler_cells       [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set netlist_skip_cells [concat $filler_cells $tap_master]
set extraction_rules   $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Libraries, modes and scenes
# ----------------------------------------------------------------------------
# Every mode is timed at the slow and the fast corner, and the repairs serve
# all these scenes together. The first mode is the main one.
set libraries {}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {$lib ni $libraries} {
    read_liberty $lib
    lappend libraries $lib
  }
}
read_db $::env(LAYOUT_ROUTED)
set modes [dict keys $::env(LAYOUT_MODES)]
set ::clock_tree_built 0
dict for {mode sdc} $::env(LAYOUT_MODES) {
  read_sdc -mode $mode $sdc
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode [lindex $modes 0]
set_layout_rules

estimate_parasitics -placement

# Port budgets count from the mean arrival at the registers of the built tree
set ::clock_tree_built 1
dict for {mode sdc} $::env(LAYOUT_MODES) {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

# The fillers carry only supply rails, so the router's check is run once more
# on the filled layout rather than routing again.
file delete -force $stage_dir/drc.rpt
drt::check_drc -output_file $stage_dir/drc.rpt
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$violations > 0} {
  error "final.tcl: $violations router violations after filling, see $stage_dir/drc.rpt"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db      $stage_dir/$design_top.odb
write_def     $stage_dir/$design_top.def
write_verilog -remove_cells $netlist_skip_cells $stage_dir/$design_top.v
foreach mode $modes {
  write_sdc -mode $mode $stage_dir/${design_top}_$mode.sdc
}

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/$design_top.spef
read_spef $stage_dir/$design_top.spef

# Worst and total slack and failing ends of each clock in each scene
proc timing_summary {file} {
  set summary [open $file w]
  puts $summary [format "%-8s %-6s %-12s %10s %10s %8s %10s %10s %8s" \
    mode corner clock setup_wns setup_tns setup_n hold_wns hold_tns hold_n]
  foreach mode $::modes {
    set_mode $mode
    foreach corner {slow fast} {
      foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set line [format "%-8s %-6s %-12s" $mode $corner $clock]
        foreach kind {max min} {
          set worst ""
          set total 0.0
          set failing 0
          foreach path [find_timing_paths -path_group $clock -path_delay $kind -scenes ${mode}_$corner \
                          -group_path_count 100000 -endpoint_path_count 1] {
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
    }
  }
  set_mode [lindex $::modes 0]
  close $summary
}

# Earliest and latest clock arrival at the registers and SRAMs, derates
# included, and the skew between registers that share paths, after CRPR and
# without uncertainty, from the timer's own clock reports
proc clock_summary {file} {
  set details [open [file rootname $file]_scenes.rpt w]
  set report [open $file w]
  puts $report [format "%-8s %-6s %-12s %12s %12s %10s" mode corner clock earliest_ps latest_ps skew_ps]
  foreach mode $::modes {
    set_mode $mode
    foreach corner {slow fast} {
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
        puts $report [format "%-8s %-6s %-12s %12s %12s %10s" $mode $corner $clock $earliest $latest $spread]
      }
    }
  }
  set_mode [lindex $::modes 0]
  close $report
  close $details
}

timing_summary $stage_dir/timing.rpt
clock_summary $stage_dir/clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

# ----------------------------------------------------------------------------
# Utilization, fillers and taps aside
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $filler_cells} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $stage_dir/utilization.rpt w]
puts $report [format "%-28s %10d" "cells with taps" $cells]
puts $report [format "%-28s %10.1f um2" "cell area with taps" $cell_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %10.2f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-28s %10d" "router violations" $violations]
close $report
