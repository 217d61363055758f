# ----------------------------------------------------------------------------
# floorplan.tcl : outline, rows, tracks, taps, grid, pins and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]

read_technology
read_libraries
read_verilog $::env(PARTITION_NETLIST)
link_design $design_top
read_sdc $constraints
set_layout_rules

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Flops count at the area of their scan twins, which replace them below
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach {plain twin} $scan_twins {
    if {[string match ${plain}* [$master getName]]} {
      set master [[ord::get_db] findMaster [string map [list $plain $twin] [$master getName]]]
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core_rows   [expr {int(floor(($die_height - 2.0 * $core_margin) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_area   [expr {$cell_area * $layout_growth / $core_utilization}]
set core_sites  [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $core_margin}]
set die_top     [expr {$core_height + 2.0 * $core_margin}]

initialize_floorplan \
  -site      $row_site \
  -die_area  [list 0 0 $die_width $die_top] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $stage_dir/outline.rpt w]
puts $report [format "%-24s %10.1f um2" "cell area with scan" $cell_area]
puts $report [format "%-24s %10.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $report [format "%-24s %10.2f %%" "utilization" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
puts $report [format "%-24s %10d x %d" "rows x sites" $core_rows $core_sites]
puts $report [format "%-24s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.3f x %.3f um" "die" $die_width $die_top]
close $report

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master

source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Pins and scan flops
# ----------------------------------------------------------------------------
source $flow_dir/pins.tcl

source $flow_dir/scan.tcl
swap_scan_flops

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
