# ----------------------------------------------------------------------------
# eco1.tcl : ECO 1, calibration macro closed in test mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco1_edit.tcl]

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
set trunk_layers      M6-M7
set bottom_layer      M2
set top_layer         M7
set extraction_rules  $platform_dir/rcx_patterns.rules
set filler_masters    [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set netlist_skip      [concat $filler_masters $tap_master]

# Rows searched around a new cell's target, each way
set search_rows       40

# ----------------------------------------------------------------------------
# Libraries, modes and scenes
# ----------------------------------------------------------------------------
set libraries {}
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {$lib ni $libraries} {
    read_liberty $lib
    lappend libraries $lib
  }
}
read_db $::env(ECO1_START)
set modes [dict keys $::env(LAYOUT_MODES)]
set ::clock_tree_built 1
dict for {mode sdc} $::env(LAYOUT_MODES) {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode [lindex $modes 0]
set_layout_rules
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc read_extracted_wires {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::stage_dir/$name.spef
  read_spef $::stage_dir/$name.spef
}

# Setup at the slow corner and hold at the fast one, to each pin given
proc touched_paths {file pins} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %-5s %-64s %10s" mode corner check endpoint slack_ps]
  foreach mode $::modes {
    set_mode $mode
    foreach {corner kind} {slow max fast min} {
      foreach pin $pins {
        set paths [find_timing_paths -to $pin -path_delay $kind -scenes ${mode}_$corner]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
        puts $report [format "%-8s %-6s %-5s %-64s %10s" $mode $corner $kind [get_full_name $pin] $slack]
      }
    }
  }
  set_mode [lindex $::modes 0]
  close $report
}

# Worst slack of each clock in each scene
proc timing_summary {file} {
  set summary [open $file w]
  puts $summary [format "%-8s %-6s %-12s %10s %8s %10s %8s" mode corner clock setup_wns setup_n hold_wns hold_n]
  foreach mode $::modes {
    set_mode $mode
    foreach corner {slow fast} {
      foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set line [format "%-8s %-6s %-12s" $mode $corner $clock]
        foreach kind {max min} {
          set paths [find_timing_paths -path_group $clock -path_delay $kind -scenes ${mode}_$corner \
                       -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
          set worst [find_timing_paths -path_group $clock -path_delay $kind -scenes ${mode}_$corner]
          append line [format " %10s %8d" \
            [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}] [llength $paths]]
        }
        puts $summary $line
      }
    }
  }
  set_mode [lindex $::modes 0]
  close $summary
}

# STA pins of instance terminals, found through their nets, since the
# instance names hold escaped brackets
proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    set suffix "/[[$iterm getMTerm] getName]"
    set found {}
    foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
      set name [get_full_name $pin]
      if {[string map {\\ ""} $name] eq [string map {\\ ""} "[[$iterm getInst] getName]$suffix"]} {
        lappend found $pin
      }
    }
    if {[llength $found] != 1} {
      error "eco1.tcl: no single pin for [[$iterm getInst] getName]$suffix"
    }
    lappend pins [lindex $found 0]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Start: the cells to change and their paths
# ----------------------------------------------------------------------------
set gates  [eco1_cells $gate_pattern]
set macros [eco1_cells $macro_pattern]
set test_mode [$block findNet test_mode]
set endpoints {}
foreach gate $gates macro $macros {
  lappend endpoints [iterm_of $gate ENA] [iterm_of $macro ce_in]
}

read_extracted_wires ${design_top}_start
touched_paths $stage_dir/touched_start.rpt [sta_pins $endpoints]
timing_summary $stage_dir/timing_start.rpt

# Instance places and net pins, to count what the ECO changes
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

set states_before      [instance_states]
set connections_before [net_connections]

# ----------------------------------------------------------------------------
# Placement in the fill
# ----------------------------------------------------------------------------
# A new cell takes the place of a run of abutting fillers of exactly its
# width, nearest to its target, so that no start cell moves and no filler is
# added. Its orientation is that of the row.
proc filler_run {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set reach [expr {$::search_rows * round($::row_height * [$::block getDbUnitsPerMicron])}]
  set best {}
  set best_distance 1e18
  set fillers {}
  foreach inst_near [$::block getInsts] {
    if {[[$inst_near getMaster] getName] ni $::filler_masters} continue
    set box [$inst_near getBBox]
    set y [$box yMin]
    if {abs($y - $target_y) > $reach} continue
    dict lappend fillers $y [list [$box xMin] [$box xMax] $inst_near]
  }
  dict for {y row_fillers} $fillers {
    set row_fillers [lsort -integer -index 0 $row_fillers]
    set count [llength $row_fillers]
    for {set first 0} {$first < $count} {incr first} {
      set x0 [lindex $row_fillers $first 0]
      set end $x0
      set run {}
      for {set next $first} {$next < $count && $end - $x0 < $width} {incr next} {
        lassign [lindex $row_fillers $next] x1 x2 filler
        if {$x1 != $end} break
        set end $x2
        lappend run $filler
      }
      if {$end - $x0 != $width} continue
      set distance [expr {abs($x0 + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x0 $y $run]
      }
    }
  }
  if {$best eq {}} {
    error "eco1.tcl: no filler run of [$inst getName]'s width near ($target_x, $target_y)"
  }
  return $best
}

set placed {}
proc place_in_fill {inst target_iterm} {
  set box [$target_iterm getBBox]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [filler_run $inst $target_x $target_y] x y run
  set orient [[lindex $run 0] getOrient]
  set names [lmap filler $run { $filler getName }]
  foreach filler $run {
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco1.tcl: [$inst getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) $orient in place of $names"
  lappend ::placed [list [$inst getName] [[$inst getMaster] getName] $x $y $orient $names]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The edit of flow/eco1_edit.tcl, with each new cell placed in the fill
global_route -start_incremental

set placements [eco1_edit $gates $macros $test_mode]
foreach {inst target} $placements {
  place_in_fill $inst [eco1_target $target]
}
set checked_pins {}
foreach gate $gates macro $macros {
  set store [eco1_store $gate]
  lappend checked_pins [iterm_of $gate ENA] [iterm_of $macro ce_in] [iterm_of [find_plain "$store.cal_armed\$_DFF_P_"] D]
}
global_connect

# Nets whose pins changed lose their wires and are routed again
set touched {}
dict for {name pins} [net_connections] {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1.tcl: [llength $touched] nets routed again: [join $touched {, }]"
check_placement -verbose

# Gcell edges over capacity, from the report that global_route writes only
# where some are left
file delete -force $stage_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set overflow 0
if {[file exists $stage_dir/congestion.rpt]} {
  set channel [open $stage_dir/congestion.rpt]
  set overflow [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$overflow > 0} {
  error "eco1.tcl: global route leaves $overflow gcell edges over capacity, see $stage_dir/congestion.rpt"
}

detailed_route \
  -output_drc           $stage_dir/drc_route.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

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
  error "eco1.tcl: $violations router violations, see $stage_dir/drc.rpt"
}

write_db      $stage_dir/$design_top.odb
write_def     $stage_dir/$design_top.def
write_verilog -remove_cells $netlist_skip $stage_dir/$design_top.v
foreach mode $modes {
  write_sdc -mode $mode $stage_dir/${design_top}_$mode.sdc
}

read_extracted_wires $design_top
touched_paths $stage_dir/touched.rpt [sta_pins $checked_pins]
timing_summary $stage_dir/timing.rpt

set moved 0
set removed 0
dict for {name state} $states_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    incr moved
  }
}
set report [open $stage_dir/route.rpt w]
puts $report [format "%-28s %10d" "overflow gcell edges" $overflow]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna violations" $antennas]
close $report

set report [open $stage_dir/eco1.rpt w]
puts $report [format "%-28s %10d" "cells added" [llength $placed]]
puts $report [format "%-28s %10d" "start cells moved" $moved]
puts $report [format "%-28s %10d" "start cells removed" $removed]
puts $report [format "%-28s %10d" "nets with new pins" [llength $touched]]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna violations" $antennas]
foreach cell $placed {
  lassign $cell name master x y orient fillers
  puts $report [format "cell %-26s %-22s %9.3f %9.3f %-3s fillers %s" $name $master \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient [join $fillers " "]]
}
close $report
