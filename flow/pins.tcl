# ----------------------------------------------------------------------------
# pins.tcl : pins by edge and interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Track centres of a layer between lo and hi (um) that keep clear of the supply straps
proc free_tracks {layer_name lo hi} {
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set half_width [expr {[$layer getWidth] / 2.0 / $::dbu}]

  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
        } else {
          lappend blocked [list [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    set centre [expr {$track / double($::dbu)}]
    if {$centre < $lo || $centre > $hi} continue
    set clear 1
    foreach span $blocked {
      if {$centre + $half_width + $::strap_clearance > [lindex $span 0] &&
          $centre - $half_width - $::strap_clearance < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $centre
    }
  }
  return [lsort -real -unique $free]
}

# Spreads ports in the given order over lo..hi on one edge; consecutive ports alternate layers
proc place_edge_pins {ports edge layers lo hi} {
  set layer_count [llength $layers]
  set ports_on {}
  foreach layer $layers {
    dict set ports_on $layer {}
  }
  set index 0
  foreach port $ports {
    dict lappend ports_on [lindex $layers [expr {$index % $layer_count}]] $port
    incr index
  }

  foreach layer $layers {
    set layer_ports [dict get $ports_on $layer]
    set count [llength $layer_ports]
    if {$count == 0} continue
    set tracks [free_tracks $layer $lo $hi]
    if {[llength $tracks] < 2 * $count} {
      error "pins.tcl: $count pins on $layer need [expr {2 * $count}] free tracks on the $edge edge between $lo and $hi um, found [llength $tracks]"
    }
    set step [expr {[llength $tracks] / double($count)}]
    for {set slot 0} {$slot < $count} {incr slot} {
      set position [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
      switch $edge {
        west  { set location [list 0.0 $position] }
        east  { set location [list $::die_width $position] }
        south { set location [list $position 0.0] }
        north { set location [list $position $::die_height] }
      }
      place_pin -pin_name [lindex $layer_ports $slot] -layer $layer -location $location -force_to_die_boundary
    }
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc edge_span {share_span length} {
  list [expr {[lindex $share_span 0] * $length}] [expr {[lindex $share_span 1] * $length}]
}

# ----------------------------------------------------------------------------
# West: samples and their clock, lane 0 to the south
# ----------------------------------------------------------------------------
set west_ports [concat [bus_bits smp_data 0 47] smp_valid clk_smp [bus_bits smp_data 48 95]]
place_edge_pins $west_ports west $west_layers {*}[edge_span $smp_span $die_height]

# ----------------------------------------------------------------------------
# East: error return below the corrected output
# ----------------------------------------------------------------------------
place_edge_pins [concat [bus_bits err_data 0 95] err_valid] east $east_layers {*}[edge_span $err_span $die_height]
place_edge_pins [concat [bus_bits cor_data 0 127] cor_valid] east $east_layers {*}[edge_span $cor_span $die_height]

# ----------------------------------------------------------------------------
# Bus over the partitions, bit for bit in line from south to north
# ----------------------------------------------------------------------------
set bus_west [expr {$stack_west + $bus_inset}]
set bus_east [expr {$stack_east - $bus_inset}]
place_edge_pins [bus_bits acq_bus_in 0 543] south $south_layers $bus_west $bus_east
place_edge_pins [bus_bits acq_bus_out 0 543] north $north_layers $bus_west $bus_east

# The acq clock enters beside the first stage's band, west of the bus pins.
# The shift clock enters beside it, between the acq OCC and the smp OCC at
# the west edge, since it feeds both. At the south-east corner it put the smp
# registers 424 ps behind it in shift mode.
place_edge_pins {clk_acq clk_shift} south [lrange $south_layers end end] [expr {$stack_west - $block_gap}] \
  [expr {$bus_west - 0.5}]

# ----------------------------------------------------------------------------
# South-east: scan, test, resets, fabric clock and AHB-Lite
# ----------------------------------------------------------------------------
set south_east_ports {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend south_east_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_east_ports scan_en test_mode rst_acq_n rst_smp_n rst_fab_n clk_fab
lappend south_east_ports ahb_hsel {*}[bus_bits ahb_haddr 0 15] {*}[bus_bits ahb_htrans 0 1] ahb_hwrite
lappend south_east_ports {*}[bus_bits ahb_hsize 0 2] {*}[bus_bits ahb_hburst 0 2] {*}[bus_bits ahb_hprot 0 3]
lappend south_east_ports ahb_hmastlock ahb_hready {*}[bus_bits ahb_hwdata 0 31]
lappend south_east_ports {*}[bus_bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp
place_edge_pins $south_east_ports south $south_layers [expr {$stack_east + $block_gap}] [expr {$die_width - $pin_corner_margin}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: [llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}
