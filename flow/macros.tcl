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
set first [lindex $partitions 0 1]
set partition_width  [macro_width $first]
set partition_height [macro_height $first]
set stack_height [expr {$branch_count * $partition_height + ($branch_count - 1) * $partition_channel}]

# The west and east blocks take what the capture rows and the calibration
# SRAMs need, and share the rest of the width evenly
set spare_width [expr {$core_right - $core_left - $west_need - $partition_width - $east_need}]
set stack_west [expr {floor(($core_left + $west_need + $spare_width / 2.0) / $partition_grid_x) * $partition_grid_x}]
if {$stack_west < $core_left + $west_need - 0.01} {
  set stack_west [expr {$stack_west + $partition_grid_x}]
}
set stack_bottom [expr {round(($core_bottom + ($core_top - $core_bottom - $stack_height) / 2.0) / $partition_grid_y)
                        * $partition_grid_y}]
set stack_east [expr {$stack_west + $partition_width}]
set stack_top  [expr {ceil(($stack_bottom + $stack_height - $partition_height) / $partition_grid_y - 1e-6)
                      * $partition_grid_y + $partition_height}]
if {$stack_bottom - $core_bottom < $band_least_height || $core_top - $stack_top < $band_least_height} {
  error "macros.tcl: the bus bands under and over the partitions are less than $band_least_height um tall"
}

set partition_boxes {}
foreach entry $partitions {
  lassign $entry branch inst
  set y [expr {ceil(($stack_bottom + $branch * ($partition_height + $partition_channel)) / $partition_grid_y - 1e-6)
               * $partition_grid_y}]
  place_macro -macro_name [$inst getName] -location [list $stack_west $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend partition_boxes [list $y [expr {$y + $partition_height}]]
}

# ----------------------------------------------------------------------------
# Calibration SRAMs in the west block
# ----------------------------------------------------------------------------
# Both SRAMs turn their pins east (FN), copy 0's next to the partitions and
# copy 1's west of it across a channel, level with the partitions' channel.
# Each calibration store sits in the channel on its SRAM's pin side.
set cal_width  [macro_width [lindex $cal_rams 0 1]]
set cal_height [macro_height [lindex $cal_rams 0 1]]
set cal_y [snap_y [expr {($stack_bottom + $stack_top - $cal_height) / 2.0}]]
set x [expr {$stack_west - $cal_store_gap - $cal_width}]
set cal_boxes {}
foreach entry $cal_rams {
  lassign $entry branch inst
  set x [snap_x $x]
  place_macro -macro_name [$inst getName] -location [list $x $cal_y] -orientation MY
  $inst setPlacementStatus FIRM
  lappend cal_boxes [list $x $cal_y]
  set x [expr {$x - $pair_channel - $cal_width}]
}
set ingress_strip [expr {$x + $pair_channel + $cal_width - $core_left}]
if {$ingress_strip < $ingress_strip_min - 0.5} {
  error "macros.tcl: [format %.1f $ingress_strip] um west of the calibration SRAMs for the ingress, less than $ingress_strip_min um"
}

# ----------------------------------------------------------------------------
# Capture rows
# ----------------------------------------------------------------------------
# Each pair stands back to back: N keeps its pins on the west side, FN turns them east,
# so every channel between pairs is shared by the pins of two macros.
proc place_row {rams x y} {
  set position 0
  foreach entry [lsort -integer -index 0 $rams] {
    set inst   [lindex $entry 1]
    set width  [macro_width $inst]
    set orient [expr {$position % 2 ? "MY" : "R0"}]
    # No -exact: the placer then sets the macro on the M4 track grid, where every pin has an access point
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {[snap_x $x] + $width}]
    incr position
    if {$position % 2 == 0} {
      set x [expr {$x + $::pair_channel}]
    } else {
      set x [expr {$x + $::pair_gap}]
    }
  }
  return [expr {$x - $::pair_channel}]
}

# Input capture in the west block, banks 0 and 1 along the north edge and 2
# and 3 along the south edge; error capture likewise in the east block, out
# to the east edge
set capture_height [macro_height [lindex $input_rams 0 1]]
set north_y [snap_y [expr {$core_top - $capture_height}]]
set south_y $core_bottom
set input_rams [lsort -integer -index 0 $input_rams]
set error_rams [lsort -integer -index 0 $error_rams]
set half [expr {$capture_per_row - 1}]
set west_x [expr {$core_left + $pair_channel}]
set east_x [expr {$core_right - $east_strip - $row_width}]
set west_end [place_row [lrange $input_rams 0 $half] $west_x $north_y]
place_row [lrange $input_rams [expr {$half + 1}] end] $west_x $south_y
place_row [lrange $error_rams 0 $half] $east_x $north_y
set east_end [place_row [lrange $error_rams [expr {$half + 1}] end] $east_x $south_y]

if {$west_end > $stack_west - $block_gap + 0.01} {
  error "macros.tcl: input capture rows end at [format %.1f $west_end] um, closer than $block_gap um to the partitions"
}
if {$east_x < $stack_east + $block_gap - 0.01 || $east_end > $core_right + 0.01} {
  error "macros.tcl: error capture rows from [format %.1f $east_x] to [format %.1f $east_end] um leave the east block"
}
if {$cal_y < $south_y + $capture_height + $pair_channel || $cal_y + $cal_height > $north_y - $pair_channel} {
  error "macros.tcl: calibration SRAMs closer than $pair_channel um to the capture rows"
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
