# ----------------------------------------------------------------------------
# cts.tcl : clock tree and the repair after it
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_scenes
read_db $::env(PARTITION_INPUT_DB)
define_mode_scenes
set_layout_rules

# Tree nets that reach no register run on M5 and M6, and the leaf nets are
# routed with the signals
set_routing_layers -signal $signal_layers -clock $trunk_layers

# The kit's clock wire estimate is about 51 ohm/um, where the tree runs
# mostly on M4 to M6 at 12 to 20, so clock wires are estimated as M5.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tool's own options hold the skew, which the builder would otherwise
# spend on data paths.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root_cell -buf_list $tree_buffers {*}$::env(PARTITION_TREE_OPTIONS)
report_cts -out_file $stage_dir/cts.rpt

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# Nets between tree cells carry the trunk and get double spacing
create_ndr -name clock_trunk -spacing [list $trunk_rule_layers *2]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set to_tree 0
  set to_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm isClocked]} {
      set to_sink 1
    } elseif {[regexp {^(BUF|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set to_tree 1
    }
  }
  if {$to_tree && !$to_sink} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts.tcl: $trunk_nets trunk nets with double spacing"

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_modes_after_tree

repair_design {*}$::env(PARTITION_DESIGN_REPAIR_OPTIONS)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
foreach mode $modes {
  write_sdc -mode $mode $stage_dir/${design_top}_$mode.sdc
}

# ----------------------------------------------------------------------------
# Reports at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
timing_summary $stage_dir/timing.rpt {slow fast}
clock_summary $stage_dir/clocks.rpt {slow fast}
worst_paths $stage_dir/paths [list -scenes func_slow]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
utilization_report $stage_dir/utilization.rpt
