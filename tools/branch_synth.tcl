# ----------------------------------------------------------------------------
# branch_synth.tcl : gate synthesis of nlc_branch at the slow corner
# ----------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Register names must match the RTL for the sign-off rtl check and scan stitching
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The stages only guide an equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_design_area            > $out_dir/area.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_self_check             > $out_dir/self_check.rpt

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set total 0
set buffers 0
set registers 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  incr total
  if {[regexp {^(BUF|HB[0-9])} $master]} {
    incr buffers
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr registers
  }
}
set channel [open $out_dir/counts.rpt w]
puts $channel [format "%-24s %d" cells $total]
puts $channel [format "%-24s %d" buffers $buffers]
puts $channel [format "%-24s %d" logic_without_buffers [expr {$total - $buffers}]]
puts $channel [format "%-24s %d" registers $registers]
close $channel
