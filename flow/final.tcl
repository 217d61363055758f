# ----------------------------------------------------------------------------
# final.tcl : fillers, final database, DEF, netlist and reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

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

timing_summary $stage_dir/timing.rpt
clock_summary $stage_dir/clocks.rpt
partition_paths $stage_dir/partitions.rpt func_slow
worst_paths $stage_dir func_slow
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
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $partition_master} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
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
puts $report [format "%-28s %10.1f um2" "partition outlines" $partition_area]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area + $partition_area) / $core_area}]]
puts $report [format "%-28s %10.2f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-28s %10d" "router violations" $violations]
close $report
