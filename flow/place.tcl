# ----------------------------------------------------------------------------
# place.tcl : scan stitching, placement and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/timing.tcl

read_libraries
read_db $::env(LAYOUT_FLOORPLAN)
read_sdc $constraints
set_layout_rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# Chains are stitched on a wire-length placement, then the cells are placed
# again for timing with the chains in place.
global_placement -density $place_density -random_seed $place_seed -skip_io

source $flow_dir/scan.tcl
stitch_scan_chains

# Bus nets over the partitions
# Each first-stage register drives its bit to the second stage on M7 over the
# partitions, about 190 um without a buffer, since no buffer can stand over a
# partition. Left to repair, these nets took ten buffers each on a way round
# the partitions.
set bus_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_bus_pipe.south_stage*} [string map {\\ {}} [$inst getName]]]} continue
  [[$inst findITerm QN] getNet] setDoNotTouch 1
  incr bus_nets
}
puts "place.tcl: $bus_nets bus nets kept from repair"

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Spare cells
source $flow_dir/spares.tcl
insert_spare_cells

# Port buffers
# Every port that switches meets a buffer first, so the chip sees one known
# load and drive on each pin, whatever the logic behind it. A chain that ends
# on a first-stage bus register leaves its scan_out on a bus net, which is
# opened to the port buffer alone.
set port_bus_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [llength [$net getBTerms]]} {
    $net setDoNotTouch 0
    lappend port_bus_nets $net
  }
}
buffer_ports -inputs -outputs
foreach net $port_bus_nets {
  $net setDoNotTouch 1
}

# Scan enable tree
# scan_en stays under case analysis in the functional mode that placement
# times, so repair would buffer it for slew alone, as a chain of some 45
# buffers along its wire that missed the capture-mode bound by 262 ps. It gets
# a tree by place instead, which placement keeps.
source $flow_dir/scan_tree.tcl
build_scan_tree $scan_enable_port $scan_tree_levels $scan_tree_root $scan_tree_reach

estimate_parasitics -placement
# test_mode stays under case analysis, yet needs a buffer tree
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)

# A port net that meets buffers alone is kept from the later repairs. Setup
# repair on global routes took out the buffer behind rst_smp_n and left the
# port on the reset synchronizer's D pin. Port nets that still meet logic
# (test_mode) stay open, since only a later repair buffers them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in $clock_ports || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
    }
  }
  if {!$buffers_only} continue
  $net setDoNotTouch 1
  incr port_nets
}
puts "place.tcl: $port_nets port nets kept from repair"

detailed_placement
improve_placement

# Spare reach after legalization, which can move a register in a channel
# between the macros out of the reach that the groups were inserted for
set spare_rounds 0
while {[repair_spare_reach $spare_reach_placed]} {
  if {[incr spare_rounds] > 3} {
    error "place.tcl: spare reach still not met after $spare_rounds rounds"
  }
  detailed_placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set clocks [lsort [lmap clock [all_clocks] { get_property $clock full_name }]]
set summary [open $stage_dir/timing.rpt w]
puts $summary [format "%-10s %9s %9s %11s %6s  %s" clock period_ps wns_ps tns_ps stages "worst path"]
foreach clock $clocks {
  set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set negative 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set negative [expr {$negative + $slack}]
    }
  }
  set period [get_property [get_clocks $clock] period]
  if {![llength $ends]} {
    puts $summary [format "%-10s %9.1f %9s %11.1f" $clock $period none 0.0]
    continue
  }

  # Stages are the cells after the launching register or port
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  set stages 0
  foreach point [lrange [get_property $worst points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr stages
    }
  }
  puts $summary [format "%-10s %9.1f %9.1f %11.1f %6d  %s -> %s" $clock $period [get_property $worst slack] \
    $negative $stages [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_group $clock -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $stage_dir/paths_$clock.rpt
}
close $summary

partition_paths $stage_dir/partitions.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area > $stage_dir/area.rpt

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
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $stage_dir/utilization.rpt w]
puts $report [format "%-28s %10d" "placed cells" $cells]
puts $report [format "%-28s %10.1f um2" "cell area with taps" $cell_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f um2" "partition outlines" $partition_area]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area + $partition_area) / $core_area}]]
puts $report [format "%-28s %10.2f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
close $report

