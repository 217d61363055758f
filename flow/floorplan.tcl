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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Flops count at the area of their scan twins, which replace them before placement
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach {plain twin} $scan_twins {
    if {[string match ${plain}* [$master getName]]} {
      set twin_master [[ord::get_db] findMaster [string map [list $plain $twin] [$master getName]]]
      set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
# The chip places this outline since release 1.0, so it is fixed in rows and
# sites. The outline that the utilization target would give for this netlist
# is reported beside it.
set core_area [expr {($cell_area * $layout_growth + $macro_area) / $core_utilization}]
set margin $core_margin
set b [expr {-(2.0 * $edge_ratio + 2.0) * $margin}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set target_height [expr {(-$b + sqrt($b * $b - 4.0 * $edge_ratio * $c)) / (2.0 * $edge_ratio)}]

set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]

initialize_floorplan \
  -site      $row_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $stage_dir/outline.rpt w]
puts $report [format "%-22s %10.1f um2" "cell area with scan" $cell_area]
puts $report [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-22s %10.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $report [format "%-22s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.4f" "edge ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-22s %10.3f um" "die height at target" $target_height]
close $report

# ----------------------------------------------------------------------------
# Macros, taps and grid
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
# Bus column and the smp clock controller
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

proc band_height {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  set width [expr {[lindex $::bus_column 1] - [lindex $::bus_column 0]}]
  set height [expr {max($::band_least_height, $area / ($width * $::band_density))}]
  expr {ceil($height / $::row_height) * $::row_height}
}

lassign $bus_column column_west column_east
set core_top [expr {$margin + $core_height}]
set south_cells [matching_insts $south_band_cells]
set north_cells [matching_insts $north_band_cells]
if {![llength $south_cells] || ![llength $north_cells]} {
  error "floorplan.tcl: no bus stage cells match $south_band_cells or $north_band_cells"
}
set south_top    [expr {$margin + [band_height $south_cells]}]
set north_bottom [expr {$core_top - [band_height $north_cells]}]
fence bus_south [list $column_west $margin $column_east $south_top] $south_cells
fence bus_north [list $column_west $north_bottom $column_east $core_top] $north_cells
# Soft, so that taps and repair buffers may stand there
create_blockage -region [list $column_west $south_top $column_east $north_bottom] -soft

# The smp OCC drives the whole smp tree, so it stays next to clk_smp, east of the column
set clock_pin [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
set clock_y   [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}]
lassign $smp_occ_box occ_width occ_height
fence smp_occ [list $column_east [expr {$clock_y - $occ_height / 2}] \
                    [expr {$column_east + $occ_width}] [expr {$clock_y + $occ_height / 2}]] \
  [matching_insts $smp_occ_cells]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
