# ----------------------------------------------------------------------------
# final.tcl : fillers, final database, DEF, netlist and reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_scenes
read_db $::env(PARTITION_INPUT_DB)
define_mode_scenes
set_layout_rules
estimate_parasitics -placement
read_modes_after_tree

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

# The fillers carry only supply rails, so the router's check is run once more
# on the filled layout rather than routing again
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
write_verilog -remove_cells [concat $filler_cells $tap_master] $stage_dir/$design_top.v
foreach mode $modes {
  write_sdc -mode $mode $stage_dir/${design_top}_$mode.sdc
}

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/$design_top.spef
read_spef $stage_dir/$design_top.spef
timing_summary $stage_dir/timing.rpt {slow fast}
clock_summary $stage_dir/clocks.rpt {slow fast}
worst_paths $stage_dir/paths [list -scenes func_slow]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
utilization_report $stage_dir/utilization.rpt
