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

proc is_sequential {master} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]
}

# Clock ports behind a clock pin, traced through gates and the clock pin of clock gates
proc clock_ports {net {seen {}}} {
  if {$net eq "NULL" || $net eq "" || [dict exists $seen [$net getName]]} {
    return {}
  }
  dict set seen [$net getName] 1
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return $ports
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {[is_sequential $master]} {
    return $ports
  }
  if {[string match ICG* [$master getName]]} {
    return [concat $ports [clock_ports [[$inst findITerm CLK] getNet] $seen]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ports {*}[clock_ports [$iterm getNet] $seen]
    }
  }
  return $ports
}

# OCC control flops are clocked straight from a clock port, through buffers at most
proc is_occ_control {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  expr {$net ne "NULL"}
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists ::domain_of_clock_net($key)]} {
    set ::domain_of_clock_net($key) ""
    set ports [clock_ports $net]
    foreach {port domain} {clk_smp smp clk_acq acq clk_fab fab} {
      if {$port in $ports} {
        set ::domain_of_clock_net($key) $domain
        break
      }
    }
  }
  return $::domain_of_clock_net($key)
}

# A first synchronizer stage samples a port or a register of another domain
proc is_first_stage {inst domain} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  expr {[is_sequential [$source getMaster]] && [clock_domain $source] ne $domain}
}

# ----------------------------------------------------------------------------
# Swap every functional flop for its scan twin
# ----------------------------------------------------------------------------
proc swap_scan_flops {} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name ""
    foreach {plain twin} $::scan_twins {
      if {[string match ${plain}* $master_name]} {
        set twin_name [string map [list $plain $twin] $master_name]
      }
    }
    if {$twin_name eq ""} continue
    if {[is_occ_control $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set excluded 0
    foreach pattern $::scan_kept_cells {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} {
      lappend kept [$inst getName]
      continue
    }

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
  puts $report [format "%-28s %d" "flops swapped" $swapped]
  puts $report [format "%-28s %d" "plain flops kept" [llength $kept]]
  foreach name $kept {
    puts $report "  $name"
  }
  close $report
}

# ----------------------------------------------------------------------------
# Stitch chains by location, each inside one clock domain
# ----------------------------------------------------------------------------
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach domain [dict keys $::scan_chains] {
    dict set flops $domain {}
  }

  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {![dict exists $flops $domain]} {
      error "scan.tcl: [$inst getName] is clocked from no planned domain ($domain)"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops $domain [list $inst $x $y [is_first_stage $inst $domain]]
  }

  # Each domain's flops are cut into strips by x. A chain climbs the west half of its
  # strip and comes down the east half, so both ends lie near the south pins.
  set chains {}
  dict for {domain count} $::scan_chains {
    set members [lsort -integer -index 1 [dict get $flops $domain]]
    set total [llength $members]
    if {$total < $count} {
      error "scan.tcl: $total flops in domain $domain for $count chains"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set half [expr {[llength $strip] / 2}]
      set order [concat \
        [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

      # A chain never ends on a first synchronizer stage
      set last [expr {[llength $order] - 1}]
      if {[lindex $order $last 3]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
          if {![lindex $order $other 3]} break
        }
        if {$other < 0} {
          error "scan.tcl: chain $chain of domain $domain holds only synchronizer stages"
        }
        set swap [lindex $order $other]
        lset order $other [lindex $order $last]
        lset order $last $swap
      }
      lappend chains [list [lindex $strip $half 1] $domain [lmap entry $order { lindex $entry 0 }]]
    }
  }

  # Chains take the scan ports in the west to east order of both, after the
  # ports that the partitions' chains hold
  set chains [lsort -integer -index 0 $chains]
  set report [open $::stage_dir/scan_chains.rpt w]
  puts $report [format "%-6s %-6s %7s  %-40s %s" chain domain length first last]
  set index [expr {$::partition_chains * $::env(BRANCHES)}]
  foreach chain $chains {
    lassign $chain strip_x domain members
    set scan_in  [$block findBTerm "$::scan_in_port\[$index\]"]
    set scan_out [$block findBTerm "$::scan_out_port\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan.tcl: no scan port pair $index for chain $index of $domain"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$::scan_in_port\[$index\]"]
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

    # The port was tied low until stitching; its tie buffer goes with the old net
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_driver $tied

    puts $report [format "%-6d %-6s %7d  %-40s %s" $index $domain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr index
  }
  close $report
  if {$index > 32} {
    error "scan.tcl: $index chains for 32 scan port pairs"
  }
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
