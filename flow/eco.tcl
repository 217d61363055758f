# ----------------------------------------------------------------------------
# eco.tcl : timing repair rounds on the routed and filled layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
set trunk_layers       M6-M7
set bottom_layer       M2
set top_layer          M7
set setup_margin       5
set hold_margin        10
set limit_margin       15
set eco_rounds         2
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
read_db $::env(LAYOUT_FINAL)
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

set block [ord::get_db_block]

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

# Extracted wires serve every scene, as the kit has one set of extraction rules
proc read_extracted_wires {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::stage_dir/$name.spef
  read_spef $::stage_dir/$name.spef
}

# Instance state and net connections, to find the nets whose wires an edit spoils
proc instance_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_connections {} {
  set connections {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc count_failing {} {
  set count 0
  foreach mode $::modes {
    set_mode $mode
    foreach kind {max min} {
      incr count [llength [find_timing_paths -path_delay $kind -scenes [list ${mode}_slow ${mode}_fast] \
                             -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    }
  }
  set_mode [lindex $::modes 0]
  return $count
}

# Slew, capacitance and fanout limits, with the extracted wires
proc count_limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
read_extracted_wires ${design_top}_start
timing_summary $stage_dir/timing_start.rpt

# A round that leaves no fewer failing ends and limit violations than the one
# before ends the ECO
set failing [expr {[count_failing] + [count_limit_violations]}]
puts "eco.tcl: [count_limit_violations] limit violations at the start"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set round 0
# The first round always runs, since sign-off's extraction reads a few slews
# higher than the flow's and the margin above covers that
while {$round < $eco_rounds && ($failing > 0 || $round == 0)} {
  incr round
  remove_fillers
  set states_before [instance_states]
  set connections_before [net_connections]

  global_route -start_incremental
  # Extracted wires read slower than the estimate that placement repaired to,
  # so the limits get a margin here
  # test_mode is constant in every mode, so no scene times its tree and its
  # slews go unrepaired. Its case value is lifted in the functional mode while
  # the limits are repaired, and set again as the functional constraints set it.
  set_mode func
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  set_case_analysis 0 [get_ports test_mode]
  set_mode [lindex $modes 0]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Cells that the repair left alone keep their places
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $states_before $name]} continue
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$state eq [dict get $states_before $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of nets whose pins changed or moved are routed again
  set touched {}
  dict for {name pins} [net_connections] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states_before $name] &&
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] eq [dict get $states_before $name]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco.tcl: round $round routes [dict size $touched] nets again"
  global_route -end_incremental

  detailed_route \
    -output_drc           $stage_dir/drc_$round.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1
  filler_placement $filler_cells
  global_connect

  read_extracted_wires ${design_top}_round_$round
  timing_summary $stage_dir/timing_round_$round.rpt
  set failing_before $failing
  set failing [expr {[count_failing] + [count_limit_violations]}]
  puts "eco.tcl: round $round leaves $failing failing ends and limit violations, $failing_before before it"
  if {$failing >= $failing_before} {
    break
  }
}

# ----------------------------------------------------------------------------
# Router check and save
# ----------------------------------------------------------------------------
file delete -force $stage_dir/drc.rpt
drt::check_drc -output_file $stage_dir/drc.rpt
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$violations > 0} {
  write_db $stage_dir/${design_top}_violations.odb
  error "eco.tcl: $violations router violations, see $stage_dir/drc.rpt"
}

write_db      $stage_dir/$design_top.odb
write_def     $stage_dir/$design_top.def
write_verilog -remove_cells $netlist_skip_cells $stage_dir/$design_top.v
foreach mode $modes {
  write_sdc -mode $mode $stage_dir/${design_top}_$mode.sdc
}

read_extracted_wires $design_top
timing_summary $stage_dir/timing.rpt
set report [open $stage_dir/eco.rpt w]
puts $report [format "%-28s %10d" "rounds" $round]
puts $report [format "%-28s %10d" "failing ends and limits" $failing]
puts $report [format "%-28s %10d" "limit violations" [count_limit_violations]]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna violations" $antennas]
close $report
