# ----------------------------------------------------------------------------
# route.tcl : global route, repair, detailed route and antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
set trunk_layers       M6-M7
set clock_wire_layer   M5
set setup_margin       5
set hold_margin        10
set bottom_layer       M2
set top_layer          M7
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
read_db $::env(LAYOUT_CTS)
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

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_wire_rc -clock -layer $clock_wire_layer

# Gcell edges over capacity, from the congestion report that global_route
# writes only where some are left
proc overflow_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set edges [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $edges
}

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------
# Layer capacity is not reduced. Detailed routing closes without a reserve
# (in the flat block any reserve left overflow at the bus stage bands).
file delete -force $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
set overflow [overflow_edges $stage_dir/congestion.rpt]
if {$overflow > 0} {
  error "route.tcl: global route leaves $overflow gcell edges over capacity, see $stage_dir/congestion.rpt"
}

# Setup repair runs only where an end lies inside its margin, so that
# paths that meet keep their cells and thresholds
proc worst_setup_slack {} {
  set worst ""
  foreach mode $::modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -scenes [list ${mode}_slow ${mode}_fast] -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set_mode [lindex $::modes 0]
  return $worst
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
set worst_setup [worst_setup_slack]
if {$worst_setup < $setup_margin} {
  puts "route.tcl: worst setup slack $worst_setup ps, under the margin of $setup_margin ps: setup repair"
  repair_timing -setup -setup_margin $setup_margin {*}$::env(ROUTE_REPAIR_OPTIONS)

  # The narrow repair can leave ends failing where the global routes of long
  # nets run far from the placement's estimate: the capture read data that
  # crosses the die to the register file missed by 68 ps after it. Only then
  # does a full repair follow.
  set worst_setup [worst_setup_slack]
  if {$worst_setup < 0} {
    puts "route.tcl: worst setup slack $worst_setup ps after the narrow repair: full setup repair"
    repair_timing -setup -setup_margin $setup_margin
  }
} else {
  puts "route.tcl: worst setup slack $worst_setup ps, at or above the margin of $setup_margin ps: no setup repair"
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
set overflow [overflow_edges $stage_dir/congestion.rpt]
if {$overflow > 0} {
  error "route.tcl: global route after repair leaves $overflow gcell edges over capacity"
}

write_db $stage_dir/${design_top}_global.odb
estimate_parasitics -global_routing
timing_summary $stage_dir/timing_global.rpt
partition_paths $stage_dir/partitions_global.rpt func_slow

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------
file delete -force $stage_dir/drc.rpt
detailed_route \
  -output_drc           $stage_dir/drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# A layout with router violations is kept under another name for study
if {$violations > 0} {
  write_db $stage_dir/${design_top}_violations.odb
  error "route.tcl: $violations router violations, see $stage_dir/drc.rpt"
}
write_db  $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def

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

set report [open $stage_dir/route.rpt w]
puts $report [format "%-28s %10d" "overflow gcell edges" $overflow]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna violations" $antennas]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area > $stage_dir/area.rpt
