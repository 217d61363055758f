# ----------------------------------------------------------------------------
# views_reach.tcl : routes a top to every pin of the abstract
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set abstract     $::env(REACH_LEF)
set top_name     ${design_top}_reach
set bottom_layer M2
set top_layer    M7

# ----------------------------------------------------------------------------
# Abstract and its signal pins
# ----------------------------------------------------------------------------
read_technology
read_lef $abstract

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "views_reach.tcl: $abstract holds no macro $design_top"
}
set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# A pin is taken to the nearest edge of the outline, which for a pin of the
# abstract is the edge that it lies on
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[llength $boxes] != 1} {
    error "views_reach.tcl: pin [$mterm getName] has [llength $boxes] shapes, one is expected"
  }
  set box [lindex $boxes 0]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [lindex [lsort -real -index 1 [list \
    [list west  $x] [list east  [expr {$block_width - $x}]] \
    [list south $y] [list north [expr {$block_height - $y}]]]] 0 0]
  dict set pins [$mterm getName] [dict create \
    direction [string tolower [$mterm getIoType]] \
    layer     [[$box getTechLayer] getName] \
    edge      $edge \
    x         $x \
    y         $y \
    width     [expr {[$box getDX] / double($dbu)}] \
    height    [expr {[$box getDY] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Top netlist, one port for each pin
# ----------------------------------------------------------------------------
# The bits of a bus become one bus port with the name of the block's pin
set directions {}
set bus_bits   {}
dict for {name pin} $pins {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> port bit]} {
    dict lappend bus_bits $port $bit
  } else {
    set port $name
  }
  dict set directions $port [dict get $pin direction]
}

set netlist [file join $stage_dir $top_name.v]
set channel [open $netlist w]
puts $channel "module $top_name ([join [dict keys $directions] {, }]);"
dict for {port direction} $directions {
  if {![dict exists $bus_bits $port]} {
    puts $channel "  $direction $port;"
    continue
  }
  set bits [lsort -integer [dict get $bus_bits $port]]
  if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
    error "views_reach.tcl: bus $port has [llength $bits] bits from [lindex $bits 0] to [lindex $bits end]"
  }
  puts $channel "  $direction \[[lindex $bits end]:0\] $port;"
}
set connections [lmap port [dict keys $directions] { string cat . $port ( $port ) }]
puts $channel "  $design_top u_$design_top ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design $top_name

# ----------------------------------------------------------------------------
# Outline and block
# ----------------------------------------------------------------------------
# The tracks of M1 to M9 repeat every 2.88 um in x and every 8.64 um in y.
# The block is placed at multiples of these steps, so every pin of the
# abstract lies on a track of the top as it does in the block.
set block_x    20.160
set block_y    17.280
set die_width  [expr {$block_width + 2.0 * $block_x}]
set die_height [expr {$block_height + 2.0 * $block_y}]

initialize_floorplan \
  -site      $row_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $bottom_layer-$top_layer

# The top holds no standard cells
foreach row [[ord::get_db_block] getRows] {
  odb::dbRow_destroy $row
}

place_macro -macro_name u_$design_top -location [list $block_x $block_y] -orientation R0
[[ord::get_db_block] findInst u_$design_top] setPlacementStatus FIRM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# ----------------------------------------------------------------------------
# Ports on the die edge facing each pin
# ----------------------------------------------------------------------------
# Each port has the layer, size and offset along the edge of its pin, as a
# bus that runs straight through a column of instances would have them
dict for {name pin} $pins {
  dict with pin {
    switch $edge {
      west  { set location [list [expr {$width / 2.0}] [expr {$block_y + $y}]] }
      east  { set location [list [expr {$die_width - $width / 2.0}] [expr {$block_y + $y}]] }
      south { set location [list [expr {$block_x + $x}] [expr {$height / 2.0}]] }
      north { set location [list [expr {$block_x + $x}] [expr {$die_height - $height / 2.0}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
  }
}

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
set start [clock milliseconds]

# Overflow is let through so that detailed routing still runs and the report
# names each pin left unreached. The check fails on any overflow.
file delete -force $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose

file delete -force $stage_dir/drc.rpt
detailed_route \
  -output_drc           $stage_dir/drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -no_timing \
  -verbose              1

set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
write_def $stage_dir/$top_name.def

# ----------------------------------------------------------------------------
# Checks of the router
# ----------------------------------------------------------------------------
file delete -force $stage_dir/check_drc.rpt
drt::check_drc -output_file $stage_dir/check_drc.rpt
set wiring_faults [check_wiring -verbose]

# Violations of a report in the router's format, as {type layer sources}
proc read_violations {file} {
  if {![file exists $file]} {
    error "views_reach.tcl: no report $file"
  }
  set violations {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set sources {}
    }
    regexp {^\s*srcs: (.*)$} $line -> sources
    if {[regexp {on Layer (\S+)\s*$} $line -> layer]} {
      lappend violations [list $type $layer $sources]
    }
  }
  close $channel
  return $violations
}

# The congestion report is written only where overflow is left
set congestion {}
if {[file exists $stage_dir/congestion.rpt]} {
  set congestion [read_violations $stage_dir/congestion.rpt]
}
set router  [read_violations $stage_dir/drc.rpt]
set checker [read_violations $stage_dir/check_drc.rpt]

# Faults by net, as the violation type with its layers and the other sources
set faults {}
foreach violation $checker {
  lassign $violation type layer sources
  set nets   {}
  set others {}
  foreach source $sources {
    if {[string match net:* $source]} {
      lappend nets [string range $source 4 end]
    } else {
      lappend others [regsub {^inst:} $source {instance }]
    }
  }
  foreach net $nets {
    dict set faults $net $type layers $layer 1
    set other_nets [lmap other [lsearch -all -inline -not -exact $nets $net] { string cat "net " $other }]
    foreach other [concat $others $other_nets] {
      dict set faults $net $type with $other 1
    }
  }
}
set overflow_edges {}
foreach violation $congestion {
  foreach source [lindex $violation 2] {
    if {[string match net:* $source]} {
      dict incr overflow_edges [string range $source 4 end]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set inst   [$block findInst u_$design_top]
set nets   0
set routed 0
set unreached {}
dict for {name pin} $pins {
  set net [[$inst findITerm $name] getNet]
  if {$net eq "NULL"} {
    lappend unreached "$name: no net"
    continue
  }
  incr nets
  set reasons {}
  if {[$net getWire] eq "NULL"} {
    lappend reasons "no wire"
  } else {
    incr routed
  }
  if {[dict exists $overflow_edges [$net getName]]} {
    lappend reasons "global route over capacity on [dict get $overflow_edges [$net getName]] gcell edges"
  }
  if {[dict exists $faults [$net getName]]} {
    dict for {type detail} [dict get $faults [$net getName]] {
      set reason "$type on [join [lsort [dict keys [dict get $detail layers]]] {, }]"
      if {[dict exists $detail with]} {
        append reason " with [join [lsort [dict keys [dict get $detail with]]] {, }]"
      }
      lappend reasons $reason
    }
  }
  if {$reasons ne ""} {
    lappend unreached "$name: [join $reasons {; }]"
  }
}

set report [open $stage_dir/reach.rpt w]
puts $report [format "%-24s %10d" "signal pins"        [dict size $pins]]
puts $report [format "%-24s %10d" "nets"               $nets]
puts $report [format "%-24s %10d" "routed nets"        $routed]
puts $report [format "%-24s %10d" "overflow edges"     [llength $congestion]]
puts $report [format "%-24s %10d" "router violations"  [llength $router]]
puts $report [format "%-24s %10d" "checker violations" [llength $checker]]
puts $report [format "%-24s %10d" "wiring faults"      $wiring_faults]
puts $report [format "%-24s %10d" "unreached pins"     [llength $unreached]]
puts $report [format "%-24s %10.1f" "route seconds"    $route_seconds]
foreach line $unreached {
  puts $report "pin $line"
}
close $report
