# ----------------------------------------------------------------------------
# pins.tcl : pins of nlc_branch by edge and interface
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
  set tracks [$grid getGridY]
  set half_width [expr {[$layer getWidth] / 2.0 / $::dbu}]

  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lappend blocked [list [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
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

# Spreads ports in the given order from south to north over lo..hi (shares of
# the edge) on the west or east edge; consecutive ports alternate layers
proc place_edge_pins {ports edge lo_share hi_share} {
  set lo [expr {$lo_share * $::die_height}]
  set hi [expr {$hi_share * $::die_height}]
  set layer_count [llength $::pin_layers]
  set ports_on {}
  foreach layer $::pin_layers {
    dict set ports_on $layer {}
  }
  set index 0
  foreach port $ports {
    dict lappend ports_on [lindex $::pin_layers [expr {$index % $layer_count}]] $port
    incr index
  }

  set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
  foreach layer $::pin_layers {
    set layer_ports [dict get $ports_on $layer]
    set count [llength $layer_ports]
    if {$count == 0} continue
    set tracks [free_tracks $layer $lo $hi]
    if {[llength $tracks] < 2 * $count} {
      error "pins.tcl: $count pins on $layer need [expr {2 * $count}] free tracks on the $edge edge between $lo and $hi um, found [llength $tracks]"
    }
    set step [expr {[llength $tracks] / double($count)}]
    for {set slot 0} {$slot < $count} {incr slot} {
      set y [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
      place_pin -pin_name [lindex $layer_ports $slot] -layer $layer -location [list $x $y] -force_to_die_boundary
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

# Lane l of a bus of lanes of the given width, lane 0 to the south
proc lane_bits {name width first_lane last_lane} {
  bus_bits $name [expr {$first_lane * $width}] [expr {($last_lane + 1) * $width - 1}]
}

set edge_middle 0.5
set middle_half 0.01

# ----------------------------------------------------------------------------
# West, south half: scan, adaptation settings and flags, state access, lanes 0 to 3
# ----------------------------------------------------------------------------
set south_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_ports scan_en
lappend south_ports {*}[bus_bits adapt_weight_shift 0 4] {*}[bus_bits adapt_a0_shift 0 4]
lappend south_ports {*}[bus_bits adapt_bp_step 0 15] {*}[bus_bits adapt_bp_gap 0 22]
lappend south_ports {*}[bus_bits adapt_bp_low 0 13] {*}[bus_bits adapt_bp_high 0 13]
lappend south_ports adapt_a0_enable adapt_pass_start adapt_cancel adapt_pass_busy
lappend south_ports adapt_sample_valid {*}[bus_bits adapt_sample_x 0 11] {*}[bus_bits adapt_sample_e 0 11]
lappend south_ports adapt_convert_start adapt_convert_busy adapt_saturated adapt_shadow_ready
lappend south_ports {*}[bus_bits state_read_index 0 4] {*}[bus_bits state_read_value 0 15]
lappend south_ports state_write {*}[bus_bits state_write_index 0 4] {*}[bus_bits state_write_data 0 15]
lappend south_ports {*}[lane_bits in_data 12 0 3] in_valid
place_edge_pins $south_ports west $edge_end [expr {$edge_middle - $middle_half}]

# ----------------------------------------------------------------------------
# West, middle: reset, and the clock on M6
# ----------------------------------------------------------------------------
[$block findBTerm clk] setSigType CLOCK
place_edge_pins {rst_n clk} west [expr {$edge_middle - $middle_half}] [expr {$edge_middle + $middle_half}]

# ----------------------------------------------------------------------------
# West, north half: lanes 4 to 7 and the calibration store words
# ----------------------------------------------------------------------------
set north_ports [list in_swap in_swap_armed {*}[lane_bits in_data 12 4 7]]
lappend north_ports cal_load_write {*}[bus_bits cal_load_word 0 1] {*}[bus_bits cal_load_data 0 127]
lappend north_ports {*}[bus_bits cal_store_word 0 1] {*}[bus_bits cal_store_data 0 127]
place_edge_pins $north_ports west [expr {$edge_middle + $middle_half}] [expr {1.0 - $edge_end}]

# ----------------------------------------------------------------------------
# East: branch estimate, lane 0 to the south
# ----------------------------------------------------------------------------
place_edge_pins [lane_bits est_data 16 0 7] east $edge_end [expr {1.0 - $edge_end}]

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
