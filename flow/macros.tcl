# ----------------------------------------------------------------------------
# macros.tcl : capture and calibration SRAM placement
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
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_in_bank\[(\d+)\]\.g_in_slice\[(\d+)\]} $name -> bank slice]} {
    lappend input_rams [list [expr {$bank * 3 + $slice}] $inst]
  } elseif {[regexp {g_err_bank\[(\d+)\]\.g_err_slice\[(\d+)\]} $name -> bank slice]} {
    lappend error_rams [list [expr {$bank * 3 + $slice}] $inst]
  } elseif {[regexp {g_branch\[(\d+)\]} $name -> branch]} {
    lappend cal_rams [list $branch $inst]
  } else {
    error "macros.tcl: no rule places macro $name"
  }
}
if {[llength $input_rams] != 12 || [llength $error_rams] != 12} {
  error "macros.tcl: expected 12 input and 12 error capture macros, found [llength $input_rams] and [llength $error_rams]"
}
if {[llength $cal_rams] < 1 || [llength $cal_rams] > 3} {
  error "macros.tcl: expected 1 to 3 calibration macros, found [llength $cal_rams]"
}

proc snap_x {x} { expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width} }
proc snap_y {y} { expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height} }

# Each pair stands back to back: N keeps its pins on the west side, FN turns them east,
# so every channel between pairs is shared by the pins of two macros.
proc place_row {rams x y} {
  set position 0
  foreach entry [lsort -integer -index 0 $rams] {
    set inst   [lindex $entry 1]
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($::dbu)}]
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
  return $x
}

# ----------------------------------------------------------------------------
# Channel width
# ----------------------------------------------------------------------------
# Rows and calibration SRAMs share the north edge with the east strip of output
# registers, so the channels between pairs take the width that is left over.
proc macro_width {entry} { expr {[[[lindex $entry 1] getMaster] getWidth] / double($::dbu)} }
set row_start [expr {[lindex $bus_column 1] + $column_channel}]
set cal_count [llength $cal_rams]
set macro_span [tcl::mathop::+ {*}[lmap entry [concat $input_rams $cal_rams] { macro_width $entry }]]
set channels [expr {[llength $input_rams] / 2 + ($cal_count - 1) / 2}]
set macro_span [expr {$macro_span + $pair_gap * ([llength $input_rams] / 2 + $cal_count / 2)}]
set pair_channel [expr {($core_right - $east_strip_min - $row_start - $macro_span) / $channels}]
if {$pair_channel < $pair_channel_min} {
  error "macros.tcl: channels of [format %.2f $pair_channel] um between macro pairs, less than $pair_channel_min um"
}
set pair_channel [expr {min($pair_channel, $pair_channel_max)}]

# ----------------------------------------------------------------------------
# Capture rows, inputs north and errors south
# ----------------------------------------------------------------------------
set capture_height [expr {[[[lindex $input_rams 0 1] getMaster] getHeight] / double($dbu)}]
set north_y  [snap_y [expr {$core_top - $capture_height}]]
set south_y  $core_bottom
set row_end  [place_row $input_rams $row_start $north_y]
place_row $error_rams $row_start $south_y

# ----------------------------------------------------------------------------
# Calibration SRAMs in the east third, along the north edge
# ----------------------------------------------------------------------------
set cal_height [expr {[[[lindex $cal_rams 0 1] getMaster] getHeight] / double($dbu)}]
set cal_start  [expr {max($row_end, $core_left + 2.0 * ($core_right - $core_left) / 3.0)}]
set cal_y      [snap_y [expr {$core_top - $cal_height}]]
set cal_end    [place_row $cal_rams $cal_start $cal_y]
if {$cal_count % 2 == 0} {
  set cal_end [expr {$cal_end - $pair_channel}]
}
if {$core_right - $cal_end < $east_strip_min - 0.5} {
  error "macros.tcl: calibration SRAMs end [format %.1f $cal_end] um, less than $east_strip_min um from the east edge"
}
if {$cal_y < $core_bottom + $capture_height} {
  error "macros.tcl: calibration SRAMs reach the south capture row"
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
