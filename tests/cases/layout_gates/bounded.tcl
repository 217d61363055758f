# ----------------------------------------------------------------------------
# bounded.tcl : slack reports of both levels on the bounded case
# ----------------------------------------------------------------------------
set case_dir [file dirname [file normalize [info script]]]
set project  [file normalize $case_dir/../../..]
set out_dir  $::env(BOUNDED_OUT)

foreach lib $::env(BOUNDED_LIBS) {
  read_liberty $lib
}
read_verilog $case_dir/bounded.v
link_design bounded

# Top report: one mode at two corners
set ::modes func
read_sdc -mode func $case_dir/bounded.sdc
define_scene func_slow -mode func -liberty $::env(BOUNDED_LIBS)
define_scene func_fast -mode func -liberty $::env(BOUNDED_LIBS)
set_mode func
source $project/flow/timing.tcl
timing_summary $out_dir/top_timing.rpt

# Partition report: the same mode and scenes
source $project/flow/branch/reports.tcl
timing_summary $out_dir/branch_timing.rpt {slow fast}
