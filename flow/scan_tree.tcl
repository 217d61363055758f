# ----------------------------------------------------------------------------
# scan_tree.tcl : buffer tree of the scan enable
# ----------------------------------------------------------------------------

# Groups of at most limit points, split in halves across the wider side
# until each is small enough. A point is {x y payload}, in um.
proc scan_tree_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_tree_groups [lrange $sorted $half end] $limit]]
}

proc scan_tree_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Net from the output of driver to the loads, each load {x y iterm} in um.
# A load farther than reach from the driver gets repeaters at even steps on
# the way, since a long wire without them breaks the slew limit. The nets are
# kept from later buffering, which strings small buffers along the wire.
proc scan_tree_net {driver loads name repeater reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set box   [$driver getBBox]
  set dx    [expr {[$box xCenter] / double($dbu)}]
  set dy    [expr {[$box yCenter] / double($dbu)}]
  set net   [odb::dbNet_create $block ${name}_net]
  [$driver findITerm Y] connect $net
  set nets [list $net]
  set repeaters 0
  foreach load $loads {
    lassign $load lx ly iterm
    set steps [expr {int(ceil((abs($lx - $dx) + abs($ly - $dy)) / $reach))}]
    set feed $net
    for {set step 1} {$step < $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      set inst [odb::dbInst_create $block $repeater ${name}_repeater_$repeaters]
      $inst setLocation [expr {int(($dx + ($lx - $dx) * $fraction) * $dbu)}] \
                        [expr {int(($dy + ($ly - $dy) * $fraction) * $dbu)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $feed
      set feed [odb::dbNet_create $block ${name}_repeater_${repeaters}_net]
      [$inst findITerm Y] connect $feed
      lappend nets $feed
      incr repeaters
    }
    $iterm connect $feed
  }
  foreach item $nets {
    $item setDoNotTouch 1
  }
  return $repeaters
}

proc scan_tree_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Every buffer and inverter between the scan enable port and its pins is
# removed, whether the port buffers or a repair put it in, and the pins are
# regrouped by place into a tree of the levels given, each level a
# {cell fanout} pair from the pins up, under one root at the centre of the
# last level. A port buffer of the root's cell stands at the pin and drives
# the root. A pin of a hardened block carries the block's own tree behind it,
# so it hangs on the root's net.
proc build_scan_tree {port levels root_cell reach} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDefUnits]

  # The tree below the port
  set bterm    [$block findBTerm $port]
  set port_net [$bterm getNet]
  set sinks       {}
  set block_sinks {}
  set buffers     {}
  set nets        {}
  # Repair may have put in inverter pairs as well, so every pin must be
  # reached through an even number of inverters.
  set pending [list [list $port_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        lappend buffers $inst
        continue
      }
      if {$inverted} {
        error "scan_tree.tcl: [$inst getName] takes $port inverted"
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
      if {[[$inst getMaster] isBlock]} {
        lappend block_sinks $point
      } else {
        lappend sinks $point
      }
    }
    if {$net ne $port_net} {
      lappend nets $net
    }
  }
  foreach sink [concat $sinks $block_sinks] {
    [lindex $sink 2] disconnect
  }
  set removed [llength $buffers]
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # Levels from the pins up
  set report [open $::stage_dir/scan_tree.rpt w]
  puts $report [format "%-6s %-22s %7s %10s %9s" level cell buffers max_fanout repeaters]
  set points $sinks
  set level 0
  foreach pair $levels {
    lassign $pair cell_name fanout
    set master [$db findMaster $cell_name]
    if {$master eq "NULL"} {
      error "scan_tree.tcl: no cell $cell_name"
    }
    set next {}
    set largest 0
    set index 0
    set repeaters 0
    foreach group [scan_tree_groups $points $fanout] {
      lassign [scan_tree_centre $group] gx gy
      set name [format "scan_enable_tree_%d_%03d" $level $index]
      set inst [scan_tree_cell $master $name $gx $gy]
      incr repeaters [scan_tree_net $inst $group $name $master $reach]
      lappend next [list $gx $gy [$inst findITerm A]]
      set largest [expr {max($largest, [llength $group])}]
      incr index
    }
    puts $report [format "%-6d %-22s %7d %10d %9d" $level $cell_name $index $largest $repeaters]
    set points $next
    incr level
  }

  # Root with the block pins, and the port buffer's net to it
  set master [$db findMaster $root_cell]
  lassign [scan_tree_centre $points] gx gy
  set root [scan_tree_cell $master scan_enable_tree_root $gx $gy]
  set repeaters [scan_tree_net $root [concat $points $block_sinks] scan_enable_tree_root $master $reach]
  puts $report [format "%-6s %-22s %7d %10d %9d" root $root_cell 1 [expr {[llength $points] + [llength $block_sinks]}] \
    $repeaters]
  set pin_box [$bterm getBBox]
  set port_buffer [scan_tree_cell $master scan_enable_tree_port_buffer [expr {[$pin_box xCenter] / double($dbu)}] \
                     [expr {[$pin_box yCenter] / double($dbu)}]]
  [$port_buffer findITerm A] connect $port_net
  set repeaters [scan_tree_net $port_buffer [list [list $gx $gy [$root findITerm A]]] scan_enable_tree_port $master $reach]
  puts $report [format "%-6s %-22s %7d %10d %9d" port $root_cell 1 1 $repeaters]
  puts $report "[llength $sinks] register and gate pins, [llength $block_sinks] block pins, $removed buffers removed"
  close $report
  global_connect
  puts "scan_tree.tcl: $port tree over [llength $sinks] pins and [llength $block_sinks] block pins, $removed buffers removed"
}
