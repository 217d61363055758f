# ----------------------------------------------------------------------------
# floorplan_scan.tcl : floorplan, pin and scan targets of a layout
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_low   60.0
set utilization_high  66.0
set edge_ratio        1.6
set edge_tolerance    0.01
set top_signal_layer  M7
set bus_column        {4.0 44.0}
set macro_orients     {R0 MY}
set scan_chain_limit  32

# Plain flops that scan insertion keeps besides the flow's kept cells
set occ_control_cells {u_occ_smp.* u_occ_acq.*}
set occ_control_count 21

# Macro halo, where no standard cell may stand (um); the flow keeps 1.0 um
# east and west of each macro and 0.54 um (two rows' worth of rail) north and south
set halo              0.54

# Pin edges and layers by interface. Neighbouring bus bits alternate layers and
# the bus pins stay inside the bus column.
#                port pattern     edge    layers
set pin_rules {
                 smp_*            west    {M4 M6}
                 clk_smp          west    {M4 M6}
                 cor_*            east    {M4 M6}
                 err_*            east    {M4 M6}
                 acq_bus_in*      south   {M5 M7}
                 acq_bus_out*     north   {M5 M7}
                 clk_acq          south   {M5 M7}
                 clk_fab          south   {M5 M7}
                 clk_shift        south   {M5 M7}
                 ahb_*            south   {M5 M7}
                 scan_*           south   {M5 M7}
                 test_mode        south   {M5 M7}
                 rst_*            south   {M5 M7}
}

set label "floorplan_scan"
set misses [dict create]
set shown_per_kind 3

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# Misses are counted by kind, and the first few of each kind are shown
proc miss {kind message} {
  dict incr ::misses $kind
  if {[dict get $::misses $kind] <= $::shown_per_kind} {
    puts "  miss: $message"
  }
}

proc um {value} { expr {$value / double($::dbu)} }

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    fail "unexpected layer name $name"
  }
  return $number
}

foreach name {CHECK_DEF CHECK_SETTINGS CHECK_CHAINS} {
  if {![file exists $::env($name)]} {
    fail "missing input $::env($name)"
  }
}
foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "$label: [file tail $::env(CHECK_DEF)] from [file dirname $::env(CHECK_DEF)]"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, edge ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio / $edge_ratio - 1.0) > $edge_tolerance} {
  miss outline [format "edge ratio %.4f is not %.1f within %.0f %%" $ratio $edge_ratio [expr {100 * $edge_tolerance}]]
}

set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.2f %%" $utilization]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  miss utilization [format "utilization %.2f %% outside %.0f to %.0f %%" $utilization $utilization_low $utilization_high]
}

# ----------------------------------------------------------------------------
# Macros: orientation, core, overlap, bus column and halo
# ----------------------------------------------------------------------------
if {![llength $macros]} {
  fail "no macros in the design"
}
lassign $bus_column column_west column_east
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni $macro_orients} {
    miss orientation "macro $name in orientation [$inst getOrient], not N or FN"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss macro_place "macro $name leaves the core"
  }
  if {[um [$box xMin]] < $column_east && [um [$box xMax]] > $column_west} {
    miss bus_column "macro $name enters the bus column, x $column_west to $column_east um"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss macro_place "macro $name overlaps [$other getName]"
    }
  }
}

set halo_dbu [expr {round($halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_dbu && [$box xMax] > [$keep xMin] - $halo_dbu &&
        [$box yMin] < [$keep yMax] + $halo_dbu && [$box yMax] > [$keep yMin] - $halo_dbu} {
      incr intruders
      miss halo "cell [$inst getName] within $halo um of [$macro getName]"
    }
  }
}
puts "macros [llength $macros], cells in keep-outs $intruders"

# ----------------------------------------------------------------------------
# Pins: edge and layer by interface
# ----------------------------------------------------------------------------
set bus_layers [dict create]
set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    miss pin_edge "port $name has no pin"
    continue
  }
  set rule ""
  foreach {pattern edge layers} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $layers]
      break
    }
  }
  if {$rule eq ""} {
    miss pin_edge "port $name has no pin rule"
    continue
  }
  lassign $rule edge layers
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {$sides ne [list $edge]} {
      miss pin_edge "port $name on edge [expr {[llength $sides] ? $sides : {none}}], not $edge"
    }
    if {[layer_number $layer] > [layer_number $top_signal_layer]} {
      miss routing_layer "port $name on $layer, above $top_signal_layer"
    }
    if {$layer ni $layers} {
      miss pin_layer "port $name on $layer, not on [join $layers { or }]"
    }
    if {[regexp {^(acq_bus_(?:in|out))\[(\d+)\]$} $name -> bus bit]} {
      dict set bus_layers $bus $bit $layer
      if {[um [$box xMin]] < $column_west || [um [$box xMax]] > $column_east} {
        miss pin_edge "port $name outside the bus column"
      }
    }
  }
  incr pins_checked
}

# Neighbouring bits of the bus take the two layers in turn
foreach bus {acq_bus_in acq_bus_out} {
  if {![dict exists $bus_layers $bus]} {
    miss bus_layers "no pins of $bus"
    continue
  }
  set bits [dict get $bus_layers $bus]
  for {set bit 1} {$bit < 544} {incr bit} {
    if {![dict exists $bits $bit] || ![dict exists $bits [expr {$bit - 1}]]} {
      miss bus_layers "$bus bit $bit or its neighbour has no pin"
      break
    }
    if {[dict get $bits $bit] eq [dict get $bits [expr {$bit - 1}]]} {
      miss bus_layers "$bus bits [expr {$bit - 1}] and $bit both on [dict get $bits $bit]"
      break
    }
  }
}
puts "signal pins $pins_checked"

# ----------------------------------------------------------------------------
# Routing layers: wires in the database and the flow's settings
# ----------------------------------------------------------------------------
# A routed layout is decoded path by path. A via counts on its upper layer,
# because a wire that leaves it upward carries no layer of its own.
set high_wires 0
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {[layer_number [$layer getName]] > [layer_number $top_signal_layer]} {
      incr high_wires
    }
  }
}
puts "routed signal nets $routed_nets"
if {$high_wires} {
  miss routing_layer "$high_wires signal wire paths or vias above $top_signal_layer"
}

# The settings file reads a few variables of the flow's environment, and is
# read in an interpreter of its own so that its names cannot shadow these
set settings [interp create]
foreach variable {PLATFORM_DIR STAGE_DIR LAYOUT_SDC LAYOUT_DONT_USE} {
  $settings eval [list set ::env($variable) ""]
}
$settings eval [list source $::env(CHECK_SETTINGS)]
foreach variable {signal_layers clock_layers} {
  set range [$settings eval [list set $variable]]
  set top [lindex [split $range -] end]
  puts "flow $variable $range"
  if {[layer_number $top] > [layer_number $top_signal_layer]} {
    miss routing_layer "flow $variable $range reaches above $top_signal_layer"
  }
}
set flow_utilization [$settings eval {set core_utilization}]
set flow_ratio       [$settings eval {set edge_ratio}]
if {$flow_utilization != 0.63 || $flow_ratio != $edge_ratio} {
  miss flow_settings "flow settings core_utilization $flow_utilization and edge_ratio $flow_ratio, not 0.63 and $edge_ratio"
}

# ----------------------------------------------------------------------------
# Scan chains: count, one clock domain each, every scan flop on one chain
# ----------------------------------------------------------------------------
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers below a clock net, through buffers, gates, muxes and clock gates
proc clocked_registers {net} {
  set registers {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        lappend registers [$inst getName]
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

set domain_of [dict create]
foreach {domain root} [list \
    smp [[[$block findInst u_occ_smp.u_clock_or.u_cell] findITerm Y] getNet] \
    acq [[[$block findInst u_occ_acq.u_clock_or.u_cell] findITerm Y] getNet] \
    fab [[$block findBTerm clk_fab] getNet]] {
  foreach name [clocked_registers $root] {
    dict set domain_of $name $domain
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# Chain report and spares used
# ----------------------------------------------------------------------------
# Names are split off by whitespace, not as Tcl lists, to keep their escapes
set report_file $::env(CHECK_CHAINS)
set reported [dict create]
set file [open $report_file]
set header [regexp -all -inline {\S+} [gets $file]]
if {$header ne {chain domain length first last}} {
  fail "$report_file: no chain report header"
}
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  if {[llength $words] != 5 || ![string is digit -strict [lindex $words 0]] || ![string is digit -strict [lindex $words 2]]} {
    fail "$report_file: unparsed line '$line'"
  }
  lassign $words index domain length first last
  dict set reported $index [list $domain $length [plain $first] [plain $last]]
}
close $file

# Spare flops stay off the chains unless a change in metal used them and
# joined them to a chain of their own domain (specification, section Spare cells)
set used_flops {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set used_file $::env(CHECK_SPARES_USED)
  if {![file exists $used_file]} {
    fail "missing input $used_file"
  }
  set file [open $used_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^\S+$} $line]} {
      fail "$used_file:$number: unparsed line '$line'"
    }
    if {[regexp {^spare_g\d+_dff_(smp|acq|fab)_\d+$} $line]} {
      lappend used_flops $line
    }
  }
  close $file
  puts "spares used: [file tail $used_file] from [file dirname $used_file], [llength $used_flops] flops"
}

# ----------------------------------------------------------------------------
# Chains traced from scan_out back to scan_in
# ----------------------------------------------------------------------------
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}

set chains 0
set on_chain [dict create]
set chain_domain [dict create]
set chain_members [dict create]
puts [format "%-6s %-8s %7s  %s" chain domains length last]
set scan_outs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_outs [list $index $bterm]
  }
}
foreach entry [lsort -integer -index 0 $scan_outs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set members {}
  set problem ""
  while {1} {
    if {$net eq "NULL"} {
      set problem "open scan path"
      break
    }
    set ports [lmap port [$net getBTerms] { $port getName }]
    if {"scan_in\[$index\]" in $ports} break
    set source [driver $net]
    if {$source eq ""} {
      set problem "net [$net getName] has no cell driver"
      break
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      if {[dict exists $on_chain [$inst getName]]} {
        set problem "[$inst getName] lies on two chains"
        break
      }
      dict set on_chain [$inst getName] $index
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match TIE* $master_name] && ![llength $members]} {
      set problem "unused, tied"
      break
    } else {
      set problem "net [$net getName] is driven by $master_name [$inst getName]"
      break
    }
  }
  if {$problem eq "unused, tied"} {
    puts [format "%-6s unused" $index]
    continue
  }
  incr chains
  set domains [lsort -unique [lmap inst $members {
    expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}
  }]]
  set members [lreverse $members]
  dict set chain_domain $index [join $domains ,]
  dict set chain_members $index [lmap inst $members { $inst getName }]
  set first [expr {[llength $members] ? [plain [[lindex $members 0] getName]] : "-"}]
  set last  [expr {[llength $members] ? [plain [[lindex $members end] getName]] : "-"}]
  puts [format "%-6s %-8s %7d  %s" $index [join $domains ,] [llength $members] $last]
  if {$problem ne ""} {
    miss scan_chain "chain $index: $problem"
  } elseif {[llength $domains] != 1 || $domains eq "none"} {
    miss scan_domain "chain $index spans clock domains $domains"
  } elseif {[string match *first_stage* $last]} {
    miss scan_chain "chain $index ends on a synchronizer first stage, $last"
  }

  # The report of the stage that stitched or joined the chain
  set traced [list [join $domains ,] [llength $members] $first $last]
  if {![dict exists $reported $index]} {
    miss scan_report "chain $index is not in the chain report"
  } elseif {[dict get $reported $index] ne $traced} {
    miss scan_report "chain $index reported as [join [dict get $reported $index]], traced as [join $traced]"
  }
}
foreach index [dict keys $reported] {
  if {![dict exists $chain_domain $index]} {
    miss scan_report "chain $index of the report is not in the layout"
  }
}

# ----------------------------------------------------------------------------
# Chain count and domains against the flow's plan
# ----------------------------------------------------------------------------
set planned [$settings eval {set scan_chains}]
set by_domain [dict create]
dict for {index domain} $chain_domain {
  dict incr by_domain $domain
}
dict for {domain count} $planned {
  set found [expr {[dict exists $by_domain $domain] ? [dict get $by_domain $domain] : 0}]
  if {$found != $count} {
    miss scan_count "$found chains of domain $domain, the flow plans $count"
  }
}
if {$chains > $scan_chain_limit} {
  miss scan_count "$chains chains, more than $scan_chain_limit"
}

# ----------------------------------------------------------------------------
# Spare flops: the used ones on a chain of their domain, the others off
# ----------------------------------------------------------------------------
set spares_on_chains 0
dict for {name index} $on_chain {
  if {![string match spare_* $name]} continue
  incr spares_on_chains
  if {$name ni $used_flops} {
    miss scan_spare "spare flop $name on chain $index, not in the used list"
  }
}
if {[llength $used_flops]} {
  puts [format "%-26s %-6s %-6s %s" "used spare flop" chain domain position]
}
foreach name $used_flops {
  regexp {_dff_(\w+)_\d+$} $name -> domain
  if {[$block findInst $name] eq "NULL"} {
    miss scan_spare "used spare flop $name is not in the layout"
    continue
  }
  if {![dict exists $on_chain $name]} {
    puts [format "%-26s %-6s %-6s %s" $name - $domain "on no chain"]
    miss scan_spare "used spare flop $name is on no chain"
    continue
  }
  set index [dict get $on_chain $name]
  set members [dict get $chain_members $index]
  puts [format "%-26s %-6s %-6s %d of %d" $name $index $domain [expr {[lsearch -exact $members $name] + 1}] [llength $members]]
  if {[dict get $chain_domain $index] ne $domain} {
    miss scan_spare "used spare flop $name of domain $domain on chain $index of [dict get $chain_domain $index]"
  }
}

# ----------------------------------------------------------------------------
# Plain flops kept by scan insertion, none of them on a chain
# ----------------------------------------------------------------------------
set kept_patterns [$settings eval {set scan_kept_cells}]
set reported_names [dict create]
dict for {index entry} $reported {
  dict set reported_names [lindex $entry 2] $index
  dict set reported_names [lindex $entry 3] $index
}
set occ_kept 0
set matched [dict create]
puts [format "%-12s %-6s %-22s %s" "kept" domain cell register]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} continue
  set name [$inst getName]
  set reason ""
  foreach pattern $occ_control_cells {
    if {[string match $pattern $name]} {
      set reason "OCC control"
    }
  }
  foreach pattern $kept_patterns {
    if {[string match $pattern $name]} {
      set reason "kept cell"
      dict incr matched $pattern
    }
  }
  set scan [string match SDF* $master_name]
  if {$reason eq ""} {
    if {!$scan} {
      miss plain_flop "plain flop [plain $name] ($master_name) is neither an OCC control register nor a kept cell"
    }
    continue
  }
  if {$reason eq "OCC control"} {
    incr occ_kept
  }
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "-"}]
  puts [format "%-12s %-6s %-22s %s" $reason $domain $master_name [plain $name]]

  set links {}
  if {$scan} {
    set net [[$inst findITerm SI] getNet]
    set source [expr {$net eq "NULL" ? "" : [driver $net]}]
    if {$source ne "" && ![string match TIE* [[[$source getInst] getMaster] getName]]} {
      lappend links "a scan flop with SI on [plain [$net getName]]"
    }
  }
  if {[dict exists $on_chain $name]} {
    lappend links "traced on chain [dict get $on_chain $name]"
  }
  if {[dict exists $reported_names [plain $name]]} {
    lappend links "in the chain report, chain [dict get $reported_names [plain $name]]"
  }
  if {[llength $links]} {
    miss scan_kept "kept register [plain $name] on a chain: [join $links {, }]"
  }
}
if {$occ_kept != $occ_control_count} {
  miss scan_kept "$occ_kept OCC control registers, not $occ_control_count"
}
foreach pattern $kept_patterns {
  if {![dict exists $matched $pattern]} {
    miss scan_kept "no register matches the kept cells $pattern"
  }
}

set off_chains [expr {$spare_flops - $spares_on_chains}]
puts "chains $chains, scan flops $scan_flops, on chains [expr {[dict size $on_chain] - $spares_on_chains}],\
 spare flops on chains $spares_on_chains (used [llength $used_flops]), spare flops off the chains $off_chains,\
 plain flops kept [expr {$occ_kept + [tcl::mathop::+ 0 {*}[dict values $matched]]}]"
if {[dict size $on_chain] - $spares_on_chains != $scan_flops} {
  miss scan_chain "[expr {$scan_flops - [dict size $on_chain] + $spares_on_chains}] scan flops on no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[dict size $misses]} {
  fail "misses by kind: [join [lmap {kind count} $misses { string cat $kind " " $count }] {, }]"
}
puts "PASS $label: outline, keep-outs, pins, layers, $chains scan chains with [llength $used_flops] used spare flops and the kept plain flops meet the targets"
exit 0
