# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Swap every flop for its scan twin
# ----------------------------------------------------------------------------
proc swap_scan_flops {} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name ""
    foreach {plain twin} $::scan_twins {
      if {[string match ${plain}* $master_name]} {
        set twin_name [string map [list $plain $twin] $master_name]
      }
    }
    if {$twin_name eq ""} continue

    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan.tcl: no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set scan_inst [odb::dbInst_create $block $twin "${name}_scan_swap"]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  global_connect

  set report [open $::stage_dir/scan_swap.rpt w]
  puts $report [format "%-16s %d" "flops swapped" $swapped]
  close $report
}

# ----------------------------------------------------------------------------
# Stitch chains by location
# ----------------------------------------------------------------------------
# The flops are cut into bands by y, one chain to a band. A chain runs east
# along the south half of its band and comes back west along the north half,
# so both its ends lie near the scan pins on the west edge.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set count $::scan_chain_count

  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "scan.tcl: [$inst getName] has no clock"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set total [llength $flops]
  if {$total < $count} {
    error "scan.tcl: $total flops for $count chains"
  }
  set flops [lsort -integer -index 2 $flops]

  set report [open $::stage_dir/scan_chains.rpt w]
  puts $report [format "%-6s %7s  %-48s %s" chain length first last]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set members [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set members [lmap entry $members { lindex $entry 0 }]

    set scan_in  [$block findBTerm "$::scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$::scan_out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan.tcl: no scan port pair $chain"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$::scan_in_port\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $previous
      }
    }

    # The port was tied low until stitching; its tie cell goes with the old net
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_driver $tied

    puts $report [format "%-6d %7d  %-48s %s" $chain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  close $report
}

# Removes a buffer or tie cell whose output net has no load left, and so on up its input
proc remove_dead_driver {net} {
  if {$net eq "NULL"} return
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}
