# ----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clocks and post-tree repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
set tree_root_cell     BUFx24_ASAP7_75t_SL
set clock_wire_layer   M5
set trunk_layers       M6-M7
set trunk_rule_layers  M6:M7
set setup_margin       5
set hold_margin        15
# The macro clock pin loads 25 fF. The RTL's ICGx2 took 90 ps at SS to drive
# it, where the leaf buffer that the gate replaces takes about 35 ps.
set sram_gate_cell     ICGx8DC_ASAP7_75t_SL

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
read_db $::env(LAYOUT_PLACED)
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

# Tree nets that reach no register or SRAM run on M6 and M7, and the leaf
# nets are routed with the signals
set_routing_layers -signal $signal_layers -clock $trunk_layers

# The kit's clock wire estimate is about 51 ohm/um, where the leaf nets run
# mostly on M4 and M5 at about 20, so clock wires are estimated as M5.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# SRAM clock gates at their macros
# ----------------------------------------------------------------------------
# Each SRAM is clocked through its own clock gate, which is moved onto the
# macro's clock pin and sized for the pin's 25 fF before the tree is built.
# The tree builder then takes the gate as a sink with its real load and
# balances the macro pin behind it against the registers. In release 1.1 the
# gates were hung on register leaves' parent nets after the tree, three on
# some, which slowed the 3,086 registers below them by up to 29 ps.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $partition_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "cts.tcl: [$inst getName] is not clocked through a clock gate"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    lappend sram_gates [$gate getName]
  }
}
detailed_placement
puts "cts.tcl: [llength $sram_gates] SRAM clock gates placed at their macros"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tool's own options hold the skew within the specification's limit, which
# the builder would otherwise spend on data paths. Each partition's clock pin
# is a sink whose registers lie behind the clock tree delay of its timing
# view, so the builder reaches that pin early by as much.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root_cell {*}$::env(TREE_OPTIONS)
report_cts -out_file $stage_dir/cts.rpt

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# Nets between tree cells carry the trunk. M6 and M7 take no double width
# (their width table steps from 32 to 160 nm, and wider wires are routed at
# the least width), so the trunk rule doubles the spacing alone.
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

# Port budgets count from the mean arrival at the registers of the built tree
set ::clock_tree_built 1
dict for {mode sdc} $::env(LAYOUT_MODES) {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Buffers, largest fanout and most cells before a sink in the tree that a
# port drives. The walk passes buffers and inverters, and the first gate after
# the port, which for a reset is the bypass select behind its synchronizer.
proc port_tree_summary {report port} {
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm $port] getNet] 0 0]]
  set cells 0
  set sinks 0
  set largest 0
  set deepest 0
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gates depth
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set buffer [regexp {^(BUF|INV|HB)} [$master getName]]
      set gate [expr {!$buffer && $gates == 0 && ![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
      if {$buffer || $gate} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$gates + $gate}] [expr {$depth + 1}]]
          }
        }
      } else {
        incr sinks
        set deepest [expr {max($deepest, $depth)}]
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  puts $report [format "%-12s %8d %8d %8d %8d" $port $cells $sinks $largest $deepest]
}

timing_summary $stage_dir/timing.rpt
clock_summary $stage_dir/clocks.rpt
partition_paths $stage_dir/partitions.rpt func_slow
worst_paths $stage_dir func_slow

set report [open $stage_dir/port_trees.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s" port cells sinks fanout depth]
foreach port {scan_en test_mode rst_smp_n rst_acq_n rst_fab_n} {
  port_tree_summary $report $port
}

# Largest fanout of any signal net, which a reset or enable without its tree would show
set largest 0
set largest_net ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set loads [llength [$net getITerms]]
  if {$loads > $largest} {
    set largest $loads
    set largest_net [$net getName]
  }
}
puts $report [format "%-28s %8d  %s" "largest signal net pins" $largest $largest_net]
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area > $stage_dir/area.rpt
