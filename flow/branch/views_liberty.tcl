# ----------------------------------------------------------------------------
# views_liberty.tcl : timing model of the partition at one corner
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(PARTITION_PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Timer settings that the tool include gives
eval $::env(PARTITION_TIMER_COMMANDS)

# The constraints hold no driving cell, which would be counted into the arcs
set channel [open $::env(VIEWS_MODEL_SDC)]
set sdc_lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel
foreach line $sdc_lines {
  if {[regexp {^\s*(set_input_transition|set_driving_cell|set_drive)\M} $line]} {
    error "views_liberty.tcl: the model's tables set the port slews, not: $line"
  }
}
read_sdc $::env(VIEWS_MODEL_SDC)

# ----------------------------------------------------------------------------
# Derates of the constraints
# ----------------------------------------------------------------------------
# The router puts the derates into the setup and hold checks of the model but
# not into its delay arcs, so those are scaled below by one early and one late
# factor, which the cells and nets must share.
set factor {cell_delay {early 1.0 late 1.0} net_delay {early 1.0 late 1.0}}
foreach line $sdc_lines {
  if {![regexp {^\s*set_timing_derate\s} $line]} continue
  if {[regexp {\[} $line] || [regexp -- {-(rise|fall|clock|data)\M} $line]} {
    error "views_liberty.tcl: no single factor for this derate: $line"
  }
  set words [regexp -all -inline {\S+} $line]
  set when  [expr {"-early" in $words ? "early" : "late"}]
  set types [lmap word $words { if {$word in {-cell_delay -net_delay}} { string range $word 1 end } else continue }]
  if {"-cell_check" in $words && ![llength $types]} continue
  if {![llength $types]} {
    set types {cell_delay net_delay}
  }
  foreach type $types {
    dict set factor $type $when [lindex $words end]
  }
}
foreach when {early late} {
  if {[dict get $factor cell_delay $when] != [dict get $factor net_delay $when]} {
    error "views_liberty.tcl: $when derates of cells and nets differ"
  }
}
set early [format %g [dict get $factor cell_delay early]]
set late  [format %g [dict get $factor cell_delay late]]
if {$early == 1.0 || $late == 1.0} {
  error "views_liberty.tcl: no derate found in $::env(VIEWS_MODEL_SDC)"
}

# ----------------------------------------------------------------------------
# Model as the router writes it
# ----------------------------------------------------------------------------
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name nlc_branch $::env(VIEWS_UNDERATED)

# ----------------------------------------------------------------------------
# Derates into the delay arcs
# ----------------------------------------------------------------------------
# The router gives each delay arc as two timing groups, the early one marked
# by an sdf_cond. Transition tables stay as they are.
set source [open $::env(VIEWS_UNDERATED)]
set target [open $::env(VIEWS_OUT) w]
set note "Every arc holds the partition's OCV derates (delays x$early early and x$late late, checks as in sign-off). The top must not derate the arcs of this cell again."
set scaled {early 0 late 0}
set scale 0
set group_type ""
set group_early 0
set group_tables 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*comment\s*:} $line]} {
    regsub {:.*$} $line ": \"$note\";" line
    puts $target "  /* $note */"
  } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group_type ""
    set group_early 0
    set group_tables 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> group_type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    if {$group_tables} {
      error "views_liberty.tcl: sdf_cond after a delay table"
    }
    set group_early 1
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
    switch $group_type {
      min_clock_tree_path { set when early }
      max_clock_tree_path { set when late }
      default             { set when [expr {$group_early ? "early" : "late"}] }
    }
    set scale [set $when]
    dict incr scaled $when
    incr group_tables
  } elseif {$scale && [regexp {^\s*\}} $line]} {
    set scale 0
  } elseif {$scale} {
    if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail]} {
      error "views_liberty.tcl: unparsed table line '$line'"
    }
    set values [lmap value [split $values ,] { format %.3f [expr {$value * $scale}] }]
    set line "$head[join $values ,]$tail"
  }
  puts $target $line
}
close $source
close $target

# Each early table has its late twin
if {[dict get $scaled early] != [dict get $scaled late] || [dict get $scaled late] == 0} {
  file delete $::env(VIEWS_OUT)
  error "views_liberty.tcl: [dict get $scaled early] early and [dict get $scaled late] late delay tables"
}
puts "views_liberty.tcl: $::env(VIEWS_LIBRARY): [dict get $scaled early] early and [dict get $scaled late] late delay tables scaled by $early and $late"
