# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups placed over the logic
# ----------------------------------------------------------------------------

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
  set clock   [[$block findBTerm $::clock_port] getNet]

  # Cells and registers by tile
  set tiles [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set key [list [expr {min($columns - 1, int(($x - $x0) / $::spare_pitch))}] \
                  [expr {min($rows - 1, int(($y - $y0) / $::spare_pitch))}]]
    dict lappend tiles $key [list $x $y]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend registers [list $x $y]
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
  set groups [lsort -real -index 0 [lsort -real -index 1 $groups]]

  # Cells, ties and clock
  set report [open $::stage_dir/spares.rpt w]
  puts $report [format "%-6s %9s %9s" group x_um y_um]
  set index 0
  set spare_count 0
  set tie_master [$db findMaster $::spare_tie_cell]
  foreach group $groups {
    lassign $group gx gy
    set name [format "g%03d" $index]
    incr index
    set location [list [expr {int($gx * $dbu)}] [expr {int($gy * $dbu)}]]
    set inputs {}
    set cells {}
    foreach {kind master_name count} $::spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares.tcl: no cell $master_name"
      }
      for {set n 0} {$n < $count} {incr n} {
        set cell_name "spare_${name}_${kind}_$n"
        set inst [odb::dbInst_create $block $master $cell_name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        incr spare_count
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {$kind eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock
          } else {
            lappend inputs $iterm
          }
        }
        # A spare flop left to be touched, since a fixed one stops the tree builder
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
    puts $report [format "%-6s %9.2f %9.2f" $name $gx $gy]
  }
  close $report
  global_connect
  puts "spares.tcl: $index groups ($grid_groups from the grid), $spare_count spare cells"
  return $index
}
