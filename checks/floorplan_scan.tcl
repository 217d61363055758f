# ----------------------------------------------------------------------------
# floorplan_scan.tcl : floorplan, pin, layer and scan targets of a level
# ----------------------------------------------------------------------------

set level $::env(CHECK_LEVEL)
set label "floorplan_scan $level"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
set utilization_band  3.0
set edge_tolerance    0.01
set scan_chain_limit  32
set block_master      nlc_branch

switch $level {
  nlc_b2 {
    set top_signal_layer  M7
    set edge_ratio        1.6
    set utilization_goal  63.0
    set macro_orients     {R0 MY}
    # A copy keeps its west pins to the west
    set block_orients     {R0 MX}
    # No standard cell inside a macro's or a copy's halo (um, east and west,
    # north and south), the flow's own
    set macro_halo        {1.0 0.54}
    set block_halo        {0.5 0.5}
    # Plain flops that scan insertion keeps besides the flow's kept cells
    set occ_control_cells {u_occ_smp.* u_occ_acq.*}
    set occ_control_count 21
    #              port pattern     edge    layers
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
  }
  nlc_branch {
    # M7 stays free over the partition for the top's routes
    set top_signal_layer  M6
    set edge_ratio        ""
    set utilization_goal  ""
    set macro_orients     {}
    set block_orients     {}
    set macro_halo        {0 0}
    set block_halo        {0 0}
    set occ_control_cells {}
    set occ_control_count 0
    # The estimate leaves east, the samples enter west, scan on either side,
    # and the rest faces the top's logic to the west
    #              port pattern     edge         layers
    set pin_rules {
                   in_*             west         {M4 M6}
                   est_*            east         {M4 M6}
                   scan_*           {west east}  {M4 M6}
                   *                west         {M4 M6}
    }
  }
  default {
    fail "CHECK_LEVEL is nlc_b2 or nlc_branch, not $level"
  }
}

set misses [dict create]
set shown_per_kind 3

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

proc plain {name} {
  string map {\\ {}} $name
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

# The settings file reads a few variables of the flow's environment, and is
# read in an interpreter of its own so that its names cannot shadow these
set settings [interp create]
foreach variable {PLATFORM_DIR PARTITION_PLATFORM_DIR STAGE_DIR LAYOUT_SDC PARTITION_SDC LAYOUT_DONT_USE PARTITION_DONT_USE} {
  $settings eval [list set ::env($variable) ""]
}
$settings eval [list source $::env(CHECK_SETTINGS)]
proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    fail "$::env(CHECK_SETTINGS) sets no $name"
  }
  $::settings eval [list set $name]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# Utilization is standard cells with taps and macros over the core. A copy
# of the block counts by its own cells, read from the block's DEF, not by its
# outline, and every copy counts.
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, edge ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
if {$edge_ratio ne "" && abs($ratio / $edge_ratio - 1.0) > $edge_tolerance} {
  miss outline [format "edge ratio %.4f is not %.1f within %.0f %%" $ratio $edge_ratio [expr {100 * $edge_tolerance}]]
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set copies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $block_master} {
    lappend copies $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Cells of the block, from the COMPONENTS section of its DEF
set block_cells 0.0
if {[llength $copies]} {
  if {![info exists ::env(CHECK_BLOCK_DEF)] || ![file exists $::env(CHECK_BLOCK_DEF)]} {
    fail "[llength $copies] copies of $block_master, and no DEF of the block to count their cells"
  }
  set file [open $::env(CHECK_BLOCK_DEF)]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        fail "no LEF view of $master_name in $::env(CHECK_BLOCK_DEF)"
      }
      if {[$master getType] ne "CORE_SPACER"} {
        set block_cells [expr {$block_cells + [master_area $master]}]
      }
    }
  }
  close $file
  puts [format "block cells %.1f um2 in each of %d copies" $block_cells [llength $copies]]
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area + [llength $copies] * $block_cells) / $core_area}]
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f %%" $cell_area $macro_area $core_area $utilization]
if {$utilization_goal eq ""} {
  set utilization_goal [expr {100.0 * [setting core_utilization]}]
}
if {abs($utilization - $utilization_goal) > $utilization_band} {
  miss utilization [format "utilization %.2f %% outside %.0f %% +- %.0f" $utilization $utilization_goal $utilization_band]
}

# ----------------------------------------------------------------------------
# Macros and copies: orientation, core, overlap and keep-outs
# ----------------------------------------------------------------------------
if {$level eq "nlc_b2" && (![llength $macros] || ![llength $copies])} {
  fail "no macros or no copies of $block_master in the design"
}
if {$level eq "nlc_branch" && [llength $macros]} {
  miss macro_place "[llength $macros] macros in the partition, which holds logic alone"
}

proc overlaps {box other {x 0} {y 0}} {
  expr {[$box xMin] < [$other xMax] + $x && [$other xMin] - $x < [$box xMax] &&
        [$box yMin] < [$other yMax] + $y && [$other yMin] - $y < [$box yMax]}
}

set hard [concat $macros $copies]
foreach inst $hard {
  set name [plain [$inst getName]]
  set box  [$inst getBBox]
  set allowed [expr {$inst in $copies ? $block_orients : $macro_orients}]
  if {[$inst getOrient] ni $allowed} {
    miss orientation "$name in orientation [$inst getOrient], not [join $allowed { or }]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss macro_place "$name leaves the core"
  }
  foreach other $hard {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      miss macro_place "$name overlaps [plain [$other getName]]"
    }
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach hard_inst $hard {
    lassign [expr {$hard_inst in $copies ? $block_halo : $macro_halo}] halo_x halo_y
    if {[overlaps $box [$hard_inst getBBox] [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]} {
      incr intruders
      miss halo "cell [plain [$inst getName]] within the halo of [plain [$hard_inst getName]]"
    }
  }
}
puts "macros [llength $macros], copies of $block_master [llength $copies], cells in keep-outs $intruders"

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
  foreach {pattern edges layers} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edges $layers]
      break
    }
  }
  if {$rule eq ""} {
    miss pin_edge "port $name has no pin rule"
    continue
  }
  lassign $rule edges layers
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {[llength $sides] != 1 || $sides ni $edges} {
      miss pin_edge "port $name on edge [expr {[llength $sides] ? $sides : {none}}], not [join $edges { or }]"
    }
    if {[layer_number $layer] > [layer_number $top_signal_layer]} {
      miss routing_layer "port $name on $layer, above $top_signal_layer"
    }
    if {$layer ni $layers} {
      miss pin_layer "port $name on $layer, not on [join $layers { or }]"
    }
    if {[regexp {^(acq_bus_(?:in|out))\[(\d+)\]$} $name -> bus bit]} {
      dict set bus_layers $bus $bit $layer
    }
  }
  incr pins_checked
}

# Neighbouring bits of the bus take the two layers in turn, which gives the
# pins their slots on the south and north edges
if {$level eq "nlc_b2"} {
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
}
puts "signal pins $pins_checked"

# ----------------------------------------------------------------------------
# Routing layers: wires in the database and the flow's settings
# ----------------------------------------------------------------------------
# A routed layout is decoded path by path. A via counts on its upper layer,
# because a wire that leaves it upward carries no layer of its own.
set high_wires 0
set high_nets {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  set high 0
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
      incr high
    }
  }
  if {$high} {
    incr high_wires $high
    lappend high_nets [plain [$net getName]]
  }
}
puts "routed signal nets $routed_nets"
if {$high_wires} {
  miss routing_layer "$high_wires signal wire paths or vias above $top_signal_layer on [llength $high_nets] nets,\
 such as [lrange $high_nets 0 2]"
}

foreach variable {signal_layers clock_layers} {
  set range [setting $variable]
  set top [lindex [split $range -] end]
  puts "flow $variable $range"
  if {[layer_number $top] > [layer_number $top_signal_layer]} {
    miss routing_layer "flow $variable $range reaches above $top_signal_layer"
  }
}
if {$level eq "nlc_b2"} {
  set flow_utilization [setting core_utilization]
  set flow_ratio       [setting edge_ratio]
  if {$flow_utilization != 0.63 || $flow_ratio != $edge_ratio} {
    miss flow_settings "flow settings core_utilization $flow_utilization and edge_ratio $flow_ratio, not 0.63 and $edge_ratio"
  }
}

# ----------------------------------------------------------------------------
# Clock domains of the registers
# ----------------------------------------------------------------------------
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers and copies of the block below a clock net, through buffers,
# gates, muxes and clock gates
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
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] || $master_name eq $::block_master} {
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

proc root_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no clock root $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

if {$level eq "nlc_b2"} {
  set roots [list smp [root_net u_occ_smp.u_clock_or.u_cell Y] acq [root_net u_occ_acq.u_clock_or.u_cell Y] \
                  fab [[$block findBTerm clk_fab] getNet]]
} else {
  set roots [list smp [[$block findBTerm [setting clock_port]] getNet]]
}
set domain_of [dict create]
foreach {domain root} $roots {
  foreach name [clocked_registers $root] {
    dict set domain_of $name $domain
  }
}
foreach copy $copies {
  if {![dict exists $domain_of [$copy getName]] || [dict get $domain_of [$copy getName]] ne "smp"} {
    miss scan_domain "[plain [$copy getName]] is not clocked from the smp OCC"
  }
}

# ----------------------------------------------------------------------------
# Chain report of the stage that stitched the chains
# ----------------------------------------------------------------------------
# Names are split off by whitespace, not as Tcl lists, to keep their escapes.
# The partition's report has no domain column, since it has one clock.
set report_file $::env(CHECK_CHAINS)
set reported [dict create]
set file [open $report_file]
set header [regexp -all -inline {\S+} [gets $file]]
if {$header ni {{chain domain length first last} {chain length first last}}} {
  fail "$report_file: no chain report header"
}
set columns [llength $header]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  if {$columns == 4} {
    set words [linsert $words 1 smp]
  }
  if {[llength $words] != 5 || ![string is digit -strict [lindex $words 0]] || ![string is digit -strict [lindex $words 2]]} {
    fail "$report_file: unparsed line '$line'"
  }
  lassign $words index domain length first last
  dict set reported $index [list $domain $length [plain $first] [plain $last]]
}
close $file

# ----------------------------------------------------------------------------
# Chains traced from scan_out back to scan_in
# ----------------------------------------------------------------------------
# At the top a chain may run through a copy of the block: it leaves the copy
# at its scan_out pin, and the copy's scan_in pin of the same index must
# reach the top's scan_in port of the chain, through buffers at most.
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

proc buffered_source {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq ""} {
      return $net
    }
    if {![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return $net
}

set chains 0
set on_chain [dict create]
set chain_domain [dict create]
set through_copies 0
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
  set copy_chain ""
  while {1} {
    if {$net eq "NULL"} {
      set problem "open scan path"
      break
    }
    set ports [lmap port [$net getBTerms] { $port getName }]
    if {"scan_in\[$index\]" in $ports} break
    set source [driver $net]
    if {$source eq ""} {
      set problem "net [plain [$net getName]] has no cell driver"
      break
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $block_master} {
      if {![regexp {^scan_out\[(\d+)\]$} [[$source getMTerm] getName] -> inner]} {
        set problem "net [plain [$net getName]] is driven by [plain [$inst getName]] [[$source getMTerm] getName]"
        break
      }
      set copy_chain "[plain [$inst getName]] chain $inner"
      set net [buffered_source [[$inst findITerm "scan_in\[$inner\]"] getNet]]
      if {$net eq "NULL" || "scan_in\[$index\]" ni [lmap port [$net getBTerms] { $port getName }]} {
        set problem "$copy_chain does not start at scan_in\[$index\]"
      }
      break
    } elseif {[string match SDF* $master_name]} {
      if {[dict exists $on_chain [$inst getName]]} {
        set problem "[plain [$inst getName]] lies on two chains"
        break
      }
      dict set on_chain [$inst getName] $index
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "net [plain [$net getName]] is driven by $master_name [plain [$inst getName]]"
      break
    }
  }
  incr chains
  if {$copy_chain ne ""} {
    incr through_copies
    set domains [expr {[llength $members] ? "mixed" : "smp"}]
    dict set chain_domain $index $domains
    puts [format "%-6s %-8s %7s  %s" $index $domains - $copy_chain]
    if {[llength $members]} {
      miss scan_chain "chain $index joins top flops to $copy_chain"
    }
    if {$problem ne ""} {
      miss scan_chain "chain $index: $problem"
    }
    continue
  }
  set domains [lsort -unique [lmap inst $members {
    expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}
  }]]
  set members [lreverse $members]
  dict set chain_domain $index [join $domains ,]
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
if {$level eq "nlc_b2"} {
  set planned [setting scan_chains]
  dict incr planned smp [expr {[setting partition_chains] * [llength $copies]}]
} else {
  set planned [list smp [setting scan_chain_count]]
}
set by_domain [dict create]
dict for {index domain} $chain_domain {
  dict incr by_domain $domain
}
dict for {domain count} $planned {
  set found [expr {[dict exists $by_domain $domain] ? [dict get $by_domain $domain] : 0}]
  puts "chains of domain $domain: $found, planned $count"
  if {$found != $count} {
    miss scan_count "$found chains of domain $domain, the flow plans $count"
  }
}
if {$chains > $scan_chain_limit} {
  miss scan_count "$chains chains, more than $scan_chain_limit"
}

# Spare flops stay off the chains
dict for {name index} $on_chain {
  if {[string match spare_* $name]} {
    miss scan_spare "spare flop [plain $name] on chain $index"
  }
}

# ----------------------------------------------------------------------------
# Plain flops kept by scan insertion, none of them on a chain
# ----------------------------------------------------------------------------
set kept_patterns [expr {$level eq "nlc_b2" ? [setting scan_kept_cells] : {}}]
set reported_names [dict create]
dict for {index entry} $reported {
  dict set reported_names [lindex $entry 2] $index
  dict set reported_names [lindex $entry 3] $index
}
set occ_kept 0
set kept_total 0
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
  incr kept_total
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

set spares_on_chains [llength [lsearch -all -glob [dict keys $on_chain] spare_*]]
set top_on_chains [expr {[dict size $on_chain] - $spares_on_chains}]
puts "chains $chains ($through_copies through copies of $block_master), scan flops $scan_flops, on chains $top_on_chains,\
 spare flops $spare_flops, plain flops kept $kept_total"
if {$top_on_chains != $scan_flops} {
  miss scan_chain "[expr {$scan_flops - $top_on_chains}] scan flops on no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[dict size $misses]} {
  fail "misses by kind: [join [lmap {kind count} $misses { string cat $kind " " $count }] {, }]"
}
puts "PASS $label: outline, utilization, keep-outs, pins, layers to $top_signal_layer, $chains scan chains and the kept plain flops meet the targets"
exit 0
