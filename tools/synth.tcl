# ----------------------------------------------------------------------------
# synth.tcl : gate synthesis of a level at the slow corner
# ----------------------------------------------------------------------------

set top        $::env(SYNTH_TOP)
set file_list  $::env(SYNTH_FILE_LIST)
set out_dir    $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the time unit (ps), so the macros' views (ns) come last.
# A hardened block's view comes with them: a module named like a library
# cell stands for that cell, and its RTL body is not built.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set blocks [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : {}}]
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set list_dir [file dirname [file normalize $file_list]]
set sources {}
set include_dirs {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.+?)\+?$} $line -> dir]} {
    lappend include_dirs $dir
    continue
  }
  if {![file exists $line] && [file exists [file join $list_dir $line]]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
close $channel

set rtl_options [list -top $top]
foreach dir $include_dirs {
  lappend rtl_options -include $dir
}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $assignment
}
foreach block $blocks {
  lappend rtl_options -blackbox $block
}

# Register names must match the RTL for the sign-off rtl check and scan stitching.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl {*}$rtl_options {*}$sources
link_design $top

# Instantiated clock gates and clock OR cells carry generated clocks, so they keep their names.
set clock_cells [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# clk_shift is stopped in functional mode. gatesyn cuts a case value only at its
# own pin, not through the test clock mux, so clk_shift would still clock the fab
# registers, 1 ps from a clk_smp edge, and FLOW-042 would relax every clock.
delete_clock [get_clocks clk_shift]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The stages only guide the equivalence check. The netlist is the same byte for
# byte with or without them.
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
set macros 0
set block_count 0
set registers 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master in $blocks} {
    incr block_count
    continue
  }
  incr total
  if {[string match fakeram* $master]} {
    incr macros
  } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
    incr buffers
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr registers
  }
}
set channel [open $out_dir/counts.rpt w]
puts $channel [format "%-24s %s" parameters $::env(SYNTH_PARAMETERS)]
puts $channel [format "%-24s %d" cells $total]
puts $channel [format "%-24s %d" macros $macros]
puts $channel [format "%-24s %d" blocks $block_count]
puts $channel [format "%-24s %d" buffers $buffers]
puts $channel [format "%-24s %d" logic_without_buffers [expr {$total - $macros - $buffers}]]
puts $channel [format "%-24s %d" registers $registers]
close $channel
