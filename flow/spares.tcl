# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups placed over the logic
# ----------------------------------------------------------------------------

# Domain of each clock root, named by the cell that drives it
set spare_clock_roots {
  smp u_occ_smp.u_clock_or.u_cell
  acq u_occ_acq.u_clock_or.u_cell
  fab u_fab_clock_mux.u_cell
}

proc spare_is_register {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

# Manhattan distance in um from a point to the nearest group
proc spare_nearest {x y groups} {
  set best 1e9
  foreach group $groups {
    lassign $group gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc insert_spare_cells {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set columns [expr {int(ceil([$core dx] / double($dbu) / $::spare_pitch))}]
  set rows    [expr {int(ceil([$core dy] / double($dbu) / $::spare_pitch))}]

  # Clock root nets by domain
  set root_domain [dict create]
  set root_net    [dict create]
  foreach {domain driver} $::spare_clock_roots {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
      error "spares.tcl: no clock root $driver"
    }
    set net [[$inst findITerm Y] getNet]
    dict set root_domain [$net getName] $domain
    dict set root_net $domain $net
  }

  # Cells and registers by tile
  set tiles [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set key [list [expr {min($columns - 1, int(($x - $x0) / $::spare_pitch))}] \
                  [expr {min($rows - 1, int(($y - $y0) / $::spare_pitch))}]]
    dict lappend tiles $key [list $x $y]
    if {[spare_is_register $master]} {
      set clock [[$inst findITerm CLK] getNet]
      set domain other
      if {$clock ne "NULL" && [dict exists $root_domain [$clock getName]]} {
        set domain [dict get $root_domain [$clock getName]]
      }
      lappend registers [list $x $y $domain]
    }
  }

  # One group at the centre of the cells of each tile with logic, two where
  # the tile is dense, split at the centre's x
  set groups {}
  dict for {key points} $tiles {
    set count [llength $points]
    if {$count < $::spare_tile_least} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mid_x [expr {$sum_x / $count}]
    if {$count < $::spare_tile_dense} {
      lappend groups [list $mid_x [expr {$sum_y / $count}]]
      continue
    }
    foreach side {west east} {
      set n 0
      set sx 0.0
      set sy 0.0
      foreach point $points {
        lassign $point x y
        if {($x < $mid_x) == ($side eq "west")} {
          incr n
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
      }
      if {$n} {
        lappend groups [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }

  # A register beyond the reach gets a group of its own, the farthest first
  set grid_groups [llength $groups]
  while 1 {
    set worst 0.0
    set worst_point {}
    foreach register $registers {
      lassign $register x y
      set distance [spare_nearest $x $y $groups]
      if {$distance > $worst} {
        set worst $distance
        set worst_point [list $x $y]
      }
    }
    if {$worst <= $::spare_reach} break
    lappend groups $worst_point
  }

  # Flop domains from the registers near each group
  set groups [lsort -real -index 0 [lsort -real -index 1 $groups]]
  set groups [lsort -command {apply {{a b} {
    set ra [expr {int([lindex $a 1] / $::spare_pitch)}]
    set rb [expr {int([lindex $b 1] / $::spare_pitch)}]
    if {$ra != $rb} { return [expr {$ra - $rb}] }
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }}} $groups]
  set placed {}
  foreach group $groups {
    lassign $group gx gy
    lappend placed [list $gx $gy [spare_domains $gx $gy $registers]]
  }

  # Cells, ties and clocks
  set report [open $::stage_dir/spares.rpt w]
  puts $report [format "%-6s %9s %9s  %s" group x_um y_um flops]
  set index 0
  set spare_count 0
  foreach group $placed {
    lassign $group gx gy domains
    set name [format "g%03d" $index]
    incr index
    incr spare_count [spare_add_group $name $gx $gy $domains $root_net]
    puts $report [format "%-6s %9.2f %9.2f  %s" $name $gx $gy $domains]
  }
  close $report
  global_connect
  set ::spare_groups $index
  puts "spares.tcl: $index groups ($grid_groups from the grid), $spare_count spare cells"
  return $index
}

# Clock root nets by domain
proc spare_root_nets {} {
  set block [ord::get_db_block]
  set root_net [dict create]
  foreach {domain driver} $::spare_clock_roots {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
      error "spares.tcl: no clock root $driver"
    }
    dict set root_net $domain [[$inst findITerm Y] getNet]
  }
  return $root_net
}

# Flop domains of a group from the registers near it: the domain with most
# registers within the radius, and a second one if it has enough of them
proc spare_domains {gx gy registers} {
  set counts [dict create]
  set nearest_domain ""
  set nearest 1e9
  foreach register $registers {
    lassign $register x y domain
    if {$domain eq "other"} continue
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_domain $domain
    }
    if {$distance <= $::spare_domain_radius} {
      dict incr counts $domain
    }
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  if {[llength $ranked] == 0} {
    return [list $nearest_domain $nearest_domain]
  } elseif {[llength $ranked] >= 4 && [lindex $ranked 3] >= $::spare_second_domain} {
    return [list [lindex $ranked 0] [lindex $ranked 2]]
  }
  return [list [lindex $ranked 0] [lindex $ranked 0]]
}

# One group of the mix at a point, its inputs tied low, its flops clocked by
# the roots of their domains; gives the number of spare cells
proc spare_add_group {name gx gy domains root_net} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDefUnits]
  set tie_master [$db findMaster $::spare_tie_cell]
  set location [list [expr {int($gx * $dbu)}] [expr {int($gy * $dbu)}]]
  set inputs {}
  set cells {}
  set spare_count 0
  foreach {kind master_name count} $::spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares.tcl: no cell $master_name"
      }
      set cell_name "spare_${name}_${kind}_$n"
      if {$kind eq "dff"} {
        set cell_name "spare_${name}_dff_[lindex $domains $n]_$n"
      }
      set inst [odb::dbInst_create $block $master $cell_name]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      incr spare_count
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$kind eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [dict get $root_net [lindex $domains $n]]
        } else {
          lappend inputs $iterm
        }
      }
      if {$kind ne "dff"} {
        lappend cells $cell_name
      }
    }
  }
  set ties [expr {int(ceil([llength $inputs] / double($::spare_tie_fanout)))}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master "spare_${name}_tielo_$tie"]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "spare_${name}_tie_$tie"]
    [$inst findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_fanout}] [expr {($tie + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells "spare_${name}_tielo_$tie"
    set_dont_touch [get_nets "spare_${name}_tie_$tie"]
  }
  set_dont_touch [get_cells $cells]
  return $spare_count
}

# Reach after legalization
# Legalization moves registers and spreads each group's cells, in the narrow
# channels between the macros by more than the margin between the insertion
# reach and the spare check's limit. Each group's centre is taken here as the
# spare check takes it, the mean of its cells' centres, and a register farther
# than the limit from every centre gets a group of its own at its place, the
# farthest first. The caller legalizes again and calls this until it adds
# none. Gives the number of groups added.
proc repair_spare_reach {limit} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set root_net [spare_root_nets]
  set root_domain [dict create]
  dict for {domain net} $root_net {
    dict set root_domain [$net getName] $domain
  }
  set sums [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
      if {![dict exists $sums $group]} {
        dict set sums $group {0 0.0 0.0}
      }
      lassign [dict get $sums $group] n sx sy
      dict set sums $group [list [expr {$n + 1}] [expr {$sx + $x}] [expr {$sy + $y}]]
      continue
    }
    if {![spare_is_register [$inst getMaster]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set domain other
    if {$clock ne "NULL" && [dict exists $root_domain [$clock getName]]} {
      set domain [dict get $root_domain [$clock getName]]
    }
    lappend registers [list $x $y $domain]
  }
  set centres {}
  dict for {group sum} $sums {
    lassign $sum n sx sy
    lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  set added {}
  while 1 {
    set worst 0.0
    set worst_point {}
    foreach register $registers {
      lassign $register x y
      set distance [spare_nearest $x $y [concat $centres $added]]
      if {$distance > $worst} {
        set worst $distance
        set worst_point [list $x $y]
      }
    }
    if {$worst <= $limit} break
    lappend added $worst_point
  }
  if {![llength $added]} {
    puts "spares.tcl: every register within $limit um of a group centre"
    return 0
  }
  set report [open $::stage_dir/spares.rpt a]
  foreach point $added {
    lassign $point gx gy
    set name [format "g%03d" $::spare_groups]
    incr ::spare_groups
    set domains [spare_domains $gx $gy $registers]
    spare_add_group $name $gx $gy $domains $root_net
    puts $report [format "%-6s %9.2f %9.2f  %s" $name $gx $gy $domains]
  }
  close $report
  global_connect
  puts "spares.tcl: [llength $added] groups added for reach after legalization"
  return [llength $added]
}
