# ----------------------------------------------------------------------------
# macros.tcl : partitions, capture and calibration SRAM placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Find the macros by name
# ----------------------------------------------------------------------------
set input_rams  {}
set error_rams  {}
set cal_rams    {}
set partitions  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_in_bank\[(\d+)\]\.g_in_slice\[(\d+)\]} $name -> bank slice]} {
    lappend input_rams [list [expr {$bank * 3 + $slice}] $inst]
  } elseif {[regexp {g_err_bank\[(\d+)\]\.g_err_slice\[(\d+)\]} $name -> bank slice]} {
    lappend error_rams [list [expr {$bank * 3 + $slice}] $inst]
  } elseif {[regexp {g_branch\[(\d+)\]\.u_cal_store\.} $name -> branch]} {
    lappend cal_rams [list $branch $inst]
  } elseif {[regexp {g_branch\[(\d+)\]\.u_branch$} $name -> branch]} {
    lappend partitions [list $branch $inst]
  } else {
    error "macros.tcl: no rule places macro $name"
  }
}
set branch_count [llength $partitions]
if {[llength $input_rams] != 12 || [llength $error_rams] != 12} {
  error "macros.tcl: expected 12 input and 12 error capture macros, found [llength $input_rams] and [llength $error_rams]"
}
if {[llength $cal_rams] != $branch_count || $branch_count < 1} {
  error "macros.tcl: [llength $cal_rams] calibration macros for $branch_count partitions"
}
set partitions [lsort -integer -index 0 $partitions]
set cal_rams   [lsort -integer -index 0 $cal_rams]

proc snap_x {x} { expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width} }
proc snap_y {y} { expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height} }
proc macro_width {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc macro_height {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The west and east blocks take what their columns need, and share the rest
# of the width evenly
set first [lindex $partitions 0 1]
set partition_width  [macro_width $first]
set partition_height [macro_height $first]
set spare_width [expr {$core_right - $core_left - $west_need - $partition_width - $east_need}]
set stack_west [expr {floor(($core_left + $west_need + $spare_width / 2.0) / $partition_grid_x) * $partition_grid_x}]
if {$stack_west < $core_left + $west_need - 0.01} {
  set stack_west [expr {$stack_west + $partition_grid_x}]
}
set stack_east [expr {$stack_west + $partition_width}]

# The stack's middle lies as near the core's middle as the grid and the bands allow
set stack_height [expr {($branch_count - 1) * $partition_pitch + $partition_height}]
set stack_bottom [expr {round(($core_bottom + $core_top - $stack_height) / 2.0 / $partition_grid_y) * $partition_grid_y}]
set stack_bottom [expr {max($stack_bottom, $first_origin)}]
while {$stack_bottom + $stack_height > $core_top - $band_least_height + 1e-6 && $stack_bottom > $first_origin} {
  set stack_bottom [expr {$stack_bottom - $partition_grid_y}]
}
set stack_top [expr {$stack_bottom + $stack_height}]
if {$stack_bottom - $core_bottom < $band_least_height - 1e-6 || $core_top - $stack_top < $band_least_height - 1e-6} {
  error "macros.tcl: the bus bands under and over the partitions are less than $band_least_height um tall"
}

set partition_boxes {}
foreach entry $partitions {
  lassign $entry branch inst
  set y [expr {$stack_bottom + $branch * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $stack_west $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend partition_boxes [list $y [expr {$y + $partition_height}]]
}
if {$branch_count > 1} {
  set channel_centre [expr {$stack_bottom + $partition_height + ($partition_pitch - $partition_height) / 2.0}]
} else {
  set channel_centre [expr {$stack_bottom + $partition_height / 2.0}]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# R0 keeps a macro's pins on its west edge, MY turns them east. Without
# -exact the placer sets each macro on the M4 track grid, where every pin has
# an access point.
proc place_column {rams x orient first_y pitch} {
  set y $first_y
  foreach inst $rams {
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {$y + $pitch}]
  }
  expr {[snap_x $x] + [macro_width [lindex $rams 0]]}
}

# Bank b in row b from the south, slice s of a kind in one column
proc slice_column {rams slice} {
  set column {}
  foreach entry [lsort -integer -index 0 $rams] {
    lassign $entry index inst
    if {$index % 3 == $slice} {
      lappend column $inst
    }
  }
  return $column
}

set capture_width  [macro_width [lindex $input_rams 0 1]]
set capture_height [macro_height [lindex $input_rams 0 1]]
set capture_pitch  [expr {$capture_height + $column_gap}]
set column_height  [expr {$column_macros * $capture_height + ($column_macros - 1) * $column_gap}]
set column_y       [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2.0}]

# West: input slices 0 and 1 face each other across the channel by the west
# edge, which also takes the ingress registers
set x [place_column [slice_column $input_rams 0] $core_left MY $column_y $capture_pitch]
set x [place_column [slice_column $input_rams 1] [expr {$x + $pair_channel}] R0 $column_y $capture_pitch]

# Calibration SRAMs back to back with input slice 1, pins east, stacked
# around the channel between the partitions
set cal_width  [macro_width [lindex $cal_rams 0 1]]
set cal_height [macro_height [lindex $cal_rams 0 1]]
set cal_y [expr {$channel_centre - ($branch_count * $cal_height + ($branch_count - 1) * $column_gap) / 2.0}]
set cal_y [expr {max($core_bottom, min($cal_y, $core_top - $branch_count * $cal_height - ($branch_count - 1) * $column_gap))}]
set cal_x [expr {$x + $pair_gap}]
set west_end [place_column [lmap entry $cal_rams { lindex $entry 1 }] $cal_x MY $cal_y [expr {$cal_height + $column_gap}]]
if {$west_end > $stack_west - $cal_store_gap + 0.01} {
  error "macros.tcl: the calibration SRAMs end at [format %.1f $west_end] um, closer than $cal_store_gap um to the partitions"
}

# East: input slice 2 faces the partitions' outputs, error slices 0 and 1
# face each other across a channel, and error slice 2 faces the east edge
set x [place_column [slice_column $input_rams 2] [expr {$stack_east + $east_gap}] R0 $column_y $capture_pitch]
set x [place_column [slice_column $error_rams 0] [expr {$x + $pair_gap}] MY $column_y $capture_pitch]
set x [place_column [slice_column $error_rams 1] [expr {$x + $pair_channel}] R0 $column_y $capture_pitch]
set east_end [place_column [slice_column $error_rams 2] [expr {$x + $pair_gap}] MY $column_y $capture_pitch]
if {$east_end > $core_right - $east_strip + 0.01} {
  error "macros.tcl: the east columns end at [format %.1f $east_end] um, less than $east_strip um from the core's east edge"
}

set report [open $stage_dir/macros.rpt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-60s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
