# ----------------------------------------------------------------------------
# eco2.tcl : ECO 2 in metal, from the spares of revision B
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
set trunk_layers      M6-M7
set bottom_layer      M2
set top_layer         M7
set extraction_rules  $platform_dir/rcx_patterns.rules
set filler_masters    [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set netlist_skip      [concat $filler_masters $tap_master]
set tie_net_pattern   {spare_g[0-9][0-9][0-9]_tie_[0-9]*}
set spare_pattern     {spare_g[0-9][0-9][0-9]_*}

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
read_db $::env(ECO2_START)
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

# Worst setup at the slow corner and hold at the fast one, to each pin
proc touched_paths {file pins} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %-5s %-72s %10s" mode corner check endpoint slack_ps]
  foreach mode $::modes {
    set_mode $mode
    foreach {corner kind} {slow max fast min} {
      foreach pin $pins {
        set paths [find_timing_paths -to $pin -path_delay $kind -scenes ${mode}_$corner]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
        puts $report [format "%-8s %-6s %-5s %-72s %10s" $mode $corner $kind [get_full_name $pin] $slack]
      }
    }
  }
  set_mode [lindex $::modes 0]
  close $report
}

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

# STA pin of an instance terminal, found through its net
proc sta_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco2.tcl: [$inst getName]/$pin has no net"
  }
  set wanted [string map {\\ ""} "[$inst getName]/$pin"]
  foreach sta_pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[string map {\\ ""} [get_full_name $sta_pin]] eq $wanted} {
      return $sta_pin
    }
  }
  error "eco2.tcl: no timing pin for $wanted"
}

# ----------------------------------------------------------------------------
# Edit primitives, called by the plan
# ----------------------------------------------------------------------------
set new_nets   {}
set used       {}
set joins      {}
set checked    {}
set untouched  {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2.tcl: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2.tcl: no net $name"
  }
  return $net
}

proc eco2_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco2.tcl: net $name exists already"
  }
  odb::dbNet_create $::block $name
  lappend ::new_nets $name
}

# A spare's input leaves its tie net and its output is open before the edit
proc eco2_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2.tcl: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {[string match $::spare_pattern $inst_name]} {
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} {
        error "eco2.tcl: spare output $inst_name/$pin is on [$old getName]"
      }
    } elseif {$old eq "NULL" || ![string match $::tie_net_pattern [$old getName]]} {
      error "eco2.tcl: spare input $inst_name/$pin is not on a tie net"
    }
  }
  set net [find_net $net_name]

  # Spares and their ties are dont_touch against repair; the edit lifts that
  # for its own change and sets it again after routing
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::untouched $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$pin in {D SI}} {
    lappend ::checked [list $inst $pin]
  }
}

proc eco2_used {name} {
  find_inst $name
  lappend ::used $name
}

proc eco2_join {flop before after} {
  foreach name [list $flop $before $after] {
    find_inst $name
  }
  lappend ::joins [list $flop $before $after]
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
read_extracted_wires ${design_top}_start
timing_summary $stage_dir/timing_start.rpt

set states_before      [instance_states]
set connections_before [net_connections]

# Ends whose paths the edit changes: the difference registers behind the
# tapped lane nets, and the registers whose D or SI moves
set lane_ends {}
foreach inst [$block getInsts] {
  if {[string match {u_correct.difference\\\[*\\\]\\\[*\\\]$_DFF_P_} [$inst getName]]} {
    lappend lane_ends $inst
  }
}
if {[llength $lane_ends] != 128} {
  error "eco2.tcl: [llength $lane_ends] lane difference registers, 128 expected"
}
set watched_before [lmap inst $lane_ends { sta_pin $inst D }]
touched_paths $stage_dir/touched_start.rpt $watched_before

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
global_route -start_incremental
source $::env(ECO2_PLAN)
if {[llength $used] == 0 || [llength $joins] == 0} {
  error "eco2.tcl: the plan uses no spare or joins no flop"
}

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
puts "eco2.tcl: [llength $new_nets] new nets, [llength $touched] nets routed again"
check_placement -verbose

file delete -force $stage_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set overflow 0
if {[file exists $stage_dir/congestion.rpt]} {
  set channel [open $stage_dir/congestion.rpt]
  set overflow [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$overflow > 0} {
  error "eco2.tcl: global route leaves $overflow gcell edges over capacity, see $stage_dir/congestion.rpt"
}

detailed_route \
  -output_drc           $stage_dir/drc_route.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

foreach object [lsort -unique $untouched] {
  $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Router check and save
# ----------------------------------------------------------------------------
file delete -force $stage_dir/drc.rpt
drt::check_drc -output_file $stage_dir/drc.rpt
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set channel [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$violations > 0} {
  write_db $stage_dir/${design_top}_violations.odb
  error "eco2.tcl: $violations router violations, see $stage_dir/drc.rpt"
}

write_db      $stage_dir/$design_top.odb
write_def     $stage_dir/$design_top.def
write_verilog -remove_cells $netlist_skip $stage_dir/$design_top.v
foreach mode $modes {
  write_sdc -mode $mode $stage_dir/${design_top}_$mode.sdc
}

set channel [open $stage_dir/spares_used.txt w]
puts $channel "# Spares that ECO 2 uses, from the plan"
foreach name [lsort $used] {
  puts $channel [string map {\\ ""} $name]
}
close $channel

# ----------------------------------------------------------------------------
# Timing of the touched paths
# ----------------------------------------------------------------------------
read_extracted_wires $design_top
set watched [concat [lmap inst $lane_ends { sta_pin $inst D }] \
                    [lmap entry $checked { sta_pin [lindex $entry 0] [lindex $entry 1] }]]
foreach join $joins {
  lappend watched [sta_pin [find_inst [lindex $join 2]] SI]
}
touched_paths $stage_dir/touched.rpt [lsort -unique $watched]
timing_summary $stage_dir/timing.rpt

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
set moved 0
set removed 0
set resized 0
dict for {name state} $states_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne [lindex $state 0]} {
    incr resized
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $states_before] + $removed}]

set report [open $stage_dir/route.rpt w]
puts $report [format "%-28s %10d" "overflow gcell edges" $overflow]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna violations" $antennas]
close $report

set report [open $stage_dir/eco2.rpt w]
puts $report [format "%-28s %10d" "cells added" $added]
puts $report [format "%-28s %10d" "cells moved" $moved]
puts $report [format "%-28s %10d" "cells removed" $removed]
puts $report [format "%-28s %10d" "cells resized" $resized]
puts $report [format "%-28s %10d" "spares used" [llength $used]]
puts $report [format "%-28s %10d" "flops joined to chains" [llength $joins]]
puts $report [format "%-28s %10d" "new nets" [llength $new_nets]]
puts $report [format "%-28s %10d" "nets with new pins" [llength $touched]]
puts $report [format "%-28s %10d" "overflow gcell edges" $overflow]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna violations" $antennas]
foreach name [lsort $touched] {
  puts $report "net $name"
}
close $report

if {$added || $moved || $removed || $resized} {
  error "eco2.tcl: the edit added $added, moved $moved, removed $removed and resized $resized cells"
}
