# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold of both levels timed flat
# ----------------------------------------------------------------------------

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label  "flat_timing $mode $corner"
set report_file $::env(CHECK_REPORT)
set shown  [expr {[info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : 5}]

source [file join [file dirname [info script]] linked_design.tcl]

# ----------------------------------------------------------------------------
# Worst slack, failing ends and the paths across the boundary
# ----------------------------------------------------------------------------
# A search frees the paths of the one before, so each path is read at once
# into slack, startpoint and endpoint.
proc search {args} {
  lmap path [find_timing_paths {*}$args] {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  expr {$pin ne "" ? $pin : [get_ports $name]}
}

proc path_line {path} {
  lassign $path slack start end
  format "%9.1f  %s -> %s" $slack $start $end
}

# The block's pins but its clock, which carries no data
set boundary {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin direction] ne "internal" && ![sta::is_clock $pin]} {
      lappend boundary $pin
    }
  }
}
if {![llength $boundary]} {
  fail "no data pins on the block copies"
}

set failures {}
set report [open $report_file w]
puts $report "Flat timing of $source_note, mode $mode, corner $corner"
foreach {check kind} {setup max hold min} {
  set worst [lindex [lsort -real -index 0 [search -path_delay $kind -group_path_count 1 -endpoint_path_count 1]] 0]
  if {$worst eq ""} {
    fail "no $check path is timed"
  }
  set failing [llength [search -path_delay $kind -slack_max -0.0001 -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "%-6s worst %s" $check [path_line $worst]]
  puts [format "%-6s failing ends %d" $check $failing]
  if {[lindex $worst 0] < 0} {
    lappend failures [format "%s slack %.1f ps, %d ends failing" $check [lindex $worst 0] $failing]
  }

  # Worst paths through the pins of the block copies
  set crossing [search -path_delay $kind -through $boundary -group_path_count $shown -endpoint_path_count 1]
  if {![llength $crossing]} {
    fail "no $check path crosses the boundary of $block_master"
  }
  set crossing [lrange [lsort -real -index 0 $crossing] 0 [expr {$shown - 1}]]
  puts "$check, worst paths across the boundary (ps):"
  foreach path $crossing {
    puts "  [path_line $path]"
  }

  puts $report "\n==== $check, worst overall"
  with_output_to_variable text [list report_checks -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  puts $report $text
  puts $report "\n==== $check, worst $shown across the boundary of $block_master"
  foreach path $crossing {
    lassign $path slack start end
    with_output_to_variable text [list report_checks -path_delay $kind -from [pin_or_port $start] -to [pin_or_port $end] \
                                    -format full_clock_expanded -digits 1]
    puts $report $text
  }
}
close $report
puts "$label: paths in $report_file"

if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS $label: setup and hold slack not negative over both levels"
exit 0
