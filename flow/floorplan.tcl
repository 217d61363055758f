# ----------------------------------------------------------------------------
# floorplan.tcl : outline, rows, tracks, macros, taps, grid and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]

read_technology
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_top
read_sdc $constraints
set_layout_rules

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Flops count at the area of their scan twins, which replace them before
# placement. A partition counts by the cells of its own layout, which its
# timing view gives as its area, and its outline is reported beside.
set cell_area      0.0
set macro_area     0.0
set partition_area 0.0
set partitions     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master getName] eq $partition_master} {
    set partition_area [expr {$partition_area + $area}]
    lappend partitions $inst
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach {plain twin} $scan_twins {
    if {[string match ${plain}* [$master getName]]} {
      set twin_master [[ord::get_db] findMaster [string map [list $plain $twin] [$master getName]]]
      set area [master_area $twin_master]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $partitions] != $::env(BRANCHES)} {
  error "floorplan.tcl: [llength $partitions] instances of $partition_master for BRANCHES = $::env(BRANCHES)"
}
set partition_cell_area [get_property [lindex [get_lib_cells */$partition_master] 0] area]
if {$partition_cell_area eq "" || $partition_cell_area <= 0} {
  error "floorplan.tcl: the timing view of $partition_master gives no cell area"
}
set partition_cells [expr {[llength $partitions] * $partition_cell_area}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Die height for the area rule at the edge ratio, margins included
set core_area [expr {($cell_area * $layout_growth + $macro_area + $partition_cells) / $core_utilization}]
set margin $core_margin
set b [expr {-(2.0 * $edge_ratio + 2.0) * $margin}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set rule_height [expr {(-$b + sqrt($b * $b - 4.0 * $edge_ratio * $c)) / (2.0 * $edge_ratio)}]

# Least height and width that the placement rules of macros.tcl need
set partition_master_object [[ord::get_db] findMaster $partition_master]
set partition_width  [expr {[$partition_master_object getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master_object getHeight] / double($dbu)}]
set capture_master [[ord::get_db] findMaster fakeram7_256x32]
set cal_master     [[ord::get_db] findMaster fakeram_256x128]
set capture_width  [expr {[$capture_master getWidth] / double($dbu)}]
set capture_height [expr {[$capture_master getHeight] / double($dbu)}]
set cal_width      [expr {[$cal_master getWidth] / double($dbu)}]
set cal_height     [expr {[$cal_master getHeight] / double($dbu)}]

set west_need  [expr {2.0 * $capture_width + $pair_channel + $pair_gap + $cal_width + $cal_store_gap}]
set east_need  [expr {$east_gap + 4.0 * $capture_width + 2.0 * $pair_gap + $pair_channel + $east_strip}]
set width_need [expr {$west_need + $partition_width + $east_need + $partition_grid_x}]

# The stack on its grid: the first origin above the south band, then one
# partition pitch per copy
proc grid_ceil {value step} { expr {ceil($value / $step - 1e-6) * $step} }
set partition_pitch [grid_ceil [expr {$partition_height + $partition_channel}] $partition_grid_y]
set first_origin    [grid_ceil [expr {$margin + $band_least_height}] $partition_grid_y]
set stack_need      [expr {$first_origin + ([llength $partitions] - 1) * $partition_pitch + $partition_height
                           + $band_least_height - $margin}]
set column_need     [expr {$column_macros * $capture_height + ($column_macros - 1) * $column_gap}]
set cal_need        [expr {[llength $partitions] * $cal_height + ([llength $partitions] - 1) * $column_gap}]
set height_need     [expr {max($stack_need, $column_need, $cal_need)}]

set die_height [expr {max($rule_height, $height_need + 2.0 * $margin, ($width_need + 2.0 * $margin) / $edge_ratio)}]
set core_rows  [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_sites [expr {int(round(($edge_ratio * $die_height - 2.0 * $margin) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width  [expr {$core_width + 2.0 * $margin}]

initialize_floorplan \
  -site      $row_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $stage_dir/outline.rpt w]
set core_area [expr {$core_width * $core_height}]
puts $report [format "%-26s %10.1f um2" "cell area with scan" $cell_area]
puts $report [format "%-26s %10.1f um2" "partition cells" $partition_cells]
puts $report [format "%-26s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-26s %10.1f um2" "partition outlines" $partition_area]
puts $report [format "%-26s %10.1f um2" "core area" $core_area]
puts $report [format "%-26s %10.2f %%" "utilization" \
  [expr {100.0 * ($cell_area + $macro_area + $partition_cells) / $core_area}]]
puts $report [format "%-26s %10.2f %%" "utilization with growth" \
  [expr {100.0 * ($cell_area * $layout_growth + $macro_area + $partition_cells) / $core_area}]]
puts $report [format "%-26s %10.2f %%" "top occupancy" \
  [expr {100.0 * ($cell_area + $macro_area + $partition_area) / $core_area}]]
puts $report [format "%-26s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-26s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-26s %10.4f" "edge ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-26s %10.3f um" "die height by area" $rule_height]
puts $report [format "%-26s %10.3f um" "die height by stacking" [expr {$height_need + 2.0 * $margin}]]
puts $report [format "%-26s %10.3f um" "die height by width" [expr {($width_need + 2.0 * $margin) / $edge_ratio}]]
close $report

# ----------------------------------------------------------------------------
# Macros, partitions, taps and grid
# ----------------------------------------------------------------------------
source $flow_dir/macros.tcl

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $tap_halo_x \
  -halo_width_y   $tap_halo_y

source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Pins and scan flops
# ----------------------------------------------------------------------------
source $flow_dir/pins.tcl

source $flow_dir/scan.tcl
swap_scan_flops

# ----------------------------------------------------------------------------
# Bus stage bands and the smp clock controller
# ----------------------------------------------------------------------------
# Swapped flops are new instances, so the fences are drawn after the swap
proc matching_insts {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc fence {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Bus stages in line with their pins
# ----------------------------------------------------------------------------
# The placer's density field pushes the thin bands' cells out from under the
# partitions towards the band ends, 100 um from their pins, so each stage's
# register and the gate that drives it are placed by script under the pin of
# their bit, packed into the rows nearest the edge, and fixed.
proc row_sites {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return [list $row [$box xMin] [$box xMax]]
    }
  }
  error "floorplan.tcl: no row at y [expr {$y / double($::dbu)}] um"
}

# Spans that taps and earlier cells hold in a row
proc row_taken {y} {
  set taken {}
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  lsort -integer -index 0 $taken
}

proc free_x {x width taken} {
  foreach span $taken {
    lassign $span low high
    if {$x + $width > $low && $x < $high} {
      set x $high
    }
  }
  return $x
}

# Places bit by bit the register STAGE[i] and the single-load gate at its D
# under the pin PORT[i], in rows from the edge inward (direction 1 or -1).
# A register master other than the one of the netlist can be given.
proc place_bus_stage {stage port first_y direction {master ""}} {
  set site [expr {round($::site_width * $::dbu)}]
  set row_step [expr {round($::row_height * $::dbu) * $direction}]
  set groups {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp "^u_bus_pipe\\.${stage}\\\[(\\d+)\\\]" $name -> bit]} continue
    if {$master ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    set bterm [$::block findBTerm "$port\[$bit\]"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set members [list $inst]
    set driver [net_driver [[$inst findITerm D] getNet]]
    if {$driver ne "" && [llength [[$driver getNet] getITerms]] == 2 && ![[[$driver getInst] getMaster] isBlock]} {
      lappend members [$driver getInst]
    }
    set width 0
    foreach member $members {
      incr width [[$member getMaster] getWidth]
    }
    lappend groups [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}] $width $members]
  }
  if {![llength $groups]} {
    error "floorplan.tcl: no register of u_bus_pipe.$stage"
  }

  # Each group goes to the first row where it lands within two of its widths
  # of its target, else to a new row
  set cursors {}
  foreach group [lsort -integer -index 0 $groups] {
    lassign $group target width members
    set best ""
    for {set index 0} {$index <= [dict size $cursors]} {incr index} {
      set y [expr {$first_y + $index * $row_step}]
      if {$index == [dict size $cursors]} {
        lassign [row_sites $y] row row_low row_high
        dict set cursors $index [list $row_low $row_low [row_taken $y] [$row getOrient]]
      }
      lassign [dict get $cursors $index] cursor row_low taken orient
      set x [expr {$row_low + max(0, ($target - $row_low + $site - 1) / $site) * $site}]
      set x [free_x [expr {max($x, $cursor)}] $width $taken]
      if {$x - $target <= 2 * $width} {
        set best [list $index $x $y $orient]
        break
      }
    }
    lassign $best index x y orient
    foreach member $members {
      $member setOrient $orient
      $member setLocation $x $y
      $member setPlacementStatus FIRM
      incr x [[$member getMaster] getWidth]
    }
    dict set cursors $index [list $x $row_low $taken $orient]
  }
  return [dict size $cursors]
}

set south_rows [place_bus_stage south_stage acq_bus_in [expr {round($core_bottom * $dbu)}] 1 $bus_driver_cell]
set north_rows [place_bus_stage north_stage acq_bus_out [expr {round(($core_top - $row_height) * $dbu)}] -1]
puts "floorplan.tcl: bus stages in $south_rows rows along the south edge and $north_rows along the north edge"

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------
# The host read word gathers the partitions' state and calibration words and
# the input capture from the west block, and the error capture from the east
# block. Its registers stand at the west end of the channel, next to most of
# its sources, so that only the error capture word and the registered word on
# its way to the handshake cross to the east. Left to the placer, they went
# east beside the handshake, and the paths from the error capture ran to the
# read select in the west and back, 380 um in all. The error capture's read
# word stands in the pin channel between error slices 0 and 1, which it then
# reaches in the SRAMs' slow read cycle. Left to the placer, its bank select
# went to the east mouth of the partitions' channel, where it crowded the
# pin edge of input slice 2.
proc place_group {insts x y width} {
  set site  [expr {round($::site_width * $::dbu)}]
  set pitch [expr {round($::row_height * $::dbu)}]
  set x [expr {round($x * $::dbu)}]
  set centre [expr {round(($y - $::core_bottom) / $::row_height) * $pitch + round($::core_bottom * $::dbu)}]
  set row 0
  set cursor ""
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    while 1 {
      if {$cursor eq ""} {
        set offset [expr {($row + 1) / 2 * ($row % 2 ? 1 : -1) * $pitch}]
        set y_row [expr {$centre + $offset}]
        lassign [row_sites $y_row] row_object row_low row_high
        set taken [row_taken $y_row]
        set cursor [expr {$row_low + max(0, ($x - $row_low + $site - 1) / $site) * $site}]
        set limit [expr {$cursor + round($width * $::dbu)}]
      }
      set place_x [free_x $cursor $cell_width $taken]
      if {$place_x + $cell_width <= $limit} break
      incr row
      set cursor ""
    }
    $inst setOrient [$row_object getOrient]
    $inst setLocation $place_x $y_row
    $inst setPlacementStatus FIRM
    set cursor [expr {$place_x + $cell_width}]
  }
  return [expr {$row + 1}]
}

set read_registers [matching_insts $host_read_cells]
set read_rows [place_group $read_registers [expr {$stack_west - $cal_store_gap + $block_gap}] \
                 [expr {($stack_bottom + $stack_top) / 2.0}] $group_width]
puts "floorplan.tcl: [llength $read_registers] host read registers in $read_rows rows at the channel's west end"

set error_channel {}
foreach slice {0 1} {
  set inst [$block findInst "u_capture.g_err_bank\\\[0\\\].g_err_slice\\\[$slice\\\].u_ram.u_macro"]
  if {$inst eq "NULL"} {
    error "floorplan.tcl: no error capture macro of slice $slice in bank 0"
  }
  lappend error_channel [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
}
set channel_left  [expr {[lindex $error_channel 1] + $tap_halo_x}]
set channel_width [expr {[lindex $error_channel 2] - $tap_halo_x - $channel_left}]
set read_registers [matching_insts $error_read_cells]
set read_rows [place_group $read_registers $channel_left [expr {$column_y + $column_height / 2.0}] $channel_width]
puts "floorplan.tcl: [llength $read_registers] error read registers in $read_rows rows between error slices 0 and 1"

# ----------------------------------------------------------------------------
# Clock controllers
# ----------------------------------------------------------------------------
# The smp OCC drives both partitions' clock pins and every capture macro, so
# it stands at the west end of the channel between the copies, from where the
# tree runs east along the channel. The clk_smp pin is level with it.
lassign $smp_occ_box occ_width occ_height
set occ_left [expr {$stack_west + [lindex $partition_halo 0] + 0.1}]
fence smp_occ [list $occ_left [expr {$channel_centre - $occ_height / 2}] \
                    [expr {$occ_left + $occ_width}] [expr {$channel_centre + $occ_height / 2}]] \
  [matching_insts $smp_occ_cells]

# The acq OCC stands over the south bus rows beside its pin, west of the
# partitions
set clock_pin [[lindex [[$block findBTerm clk_acq] getBPins] 0] getBBox]
set clock_x   [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set rows_top  [expr {$core_bottom + $south_rows * $row_height}]
lassign $acq_occ_box occ_width occ_height
set occ_right [expr {min($clock_x + $occ_width / 2, $stack_west - [lindex $partition_halo 0])}]
fence acq_occ [list [expr {$occ_right - $occ_width}] $rows_top $occ_right [expr {$rows_top + $occ_height}]] \
  [matching_insts $acq_occ_cells]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
