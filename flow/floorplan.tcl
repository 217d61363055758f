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
# Flops count at the area of their scan twins, which replace them before placement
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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Die height for the area rule at the edge ratio, margins included
set core_area [expr {($cell_area * $layout_growth + $macro_area + $partition_area) / $core_utilization}]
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
set cal_width      [expr {[$cal_master getWidth] / double($dbu)}]
set row_width      [expr {$capture_per_row * $capture_width + $capture_per_row / 2 * $pair_gap
                          + ($capture_per_row / 2 - 1) * $pair_channel}]
set west_need      [expr {max($pair_channel + $row_width + $block_gap,
                              $ingress_strip_min + 2.0 * $cal_width + $pair_channel + $cal_store_gap)}]
set east_need      [expr {$block_gap + $row_width + $east_strip}]
set width_need     [expr {$west_need + $partition_width + $east_need + $partition_grid_x}]
set capture_height [expr {[$capture_master getHeight] / double($dbu)}]
set cal_height     [expr {[$cal_master getHeight] / double($dbu)}]
set height_need    [expr {max([llength $partitions] * $partition_height
                              + ([llength $partitions] - 1) * $partition_channel + 2.0 * $band_least_height,
                              2.0 * ($capture_height + $pair_channel) + $cal_height)}]

set die_height [expr {max($rule_height, $height_need + 2.0 * $margin, ($width_need + 2.0 * $margin) / $edge_ratio)}]
set core_rows  [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height))}]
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
puts $report [format "%-26s %10.1f um2" "cell area with scan" $cell_area]
puts $report [format "%-26s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-26s %10.1f um2" "partition outlines" $partition_area]
puts $report [format "%-26s %10.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $report [format "%-26s %10.2f %%" "utilization" \
  [expr {100.0 * ($cell_area + $macro_area + $partition_area) / ($core_width * $core_height)}]]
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

# The bands lie between the partitions' stack and the south and north edges,
# over the width of the stack
set south_cells [matching_insts $south_band_cells]
set north_cells [matching_insts $north_band_cells]
if {![llength $south_cells] || ![llength $north_cells]} {
  error "floorplan.tcl: no bus stage cells match $south_band_cells or $north_band_cells"
}
fence bus_south [list $stack_west $core_bottom $stack_east $stack_bottom] $south_cells
fence bus_north [list $stack_west $stack_top $stack_east $core_top] $north_cells

# The smp OCC drives the whole smp tree, so it stays next to clk_smp
set clock_pin [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
set clock_y   [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}]
lassign $smp_occ_box occ_width occ_height
fence smp_occ [list $core_left [expr {$clock_y - $occ_height / 2}] \
                    [expr {$core_left + $occ_width}] [expr {$clock_y + $occ_height / 2}]] \
  [matching_insts $smp_occ_cells]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
