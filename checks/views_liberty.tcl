# ----------------------------------------------------------------------------
# views_liberty.tcl : port timing of the flat block or its model
# ----------------------------------------------------------------------------

set side    $::env(VIEWS_CHECK_SIDE)
set netlist $::env(VIEWS_CHECK_NETLIST)
set samples $::env(VIEWS_CHECK_SAMPLES)
set table   $::env(VIEWS_CHECK_TABLE)

# Complete commands of an SDC file, continued lines joined
proc sdc_commands {file} {
  set channel [open $file]
  set commands {}
  set command ""
  while {[gets $channel line] >= 0} {
    append command $line "\n"
    if {[info complete $command] && ![string match {*\\} $line]} {
      if {![regexp {^\s*(#.*)?$} $command]} {
        lappend commands $command
      }
      set command ""
    }
  }
  close $channel
  return $commands
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
  foreach lib $::env(VIEWS_CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design nlc
  read_spef $::env(VIEWS_CHECK_SPEF)
} elseif {$side eq "model"} {
  read_liberty $::env(VIEWS_CHECK_MODEL)

  # A top with the block's ports and one instance of the model
  set channel [open $netlist]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    error "views_liberty.tcl: no port declarations in $netlist"
  }
  set wrapper [file join [file dirname $table] model_top.v]
  set channel [open $wrapper w]
  puts $channel "module nlc_model_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    puts $channel "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
  }
  puts $channel "  nlc u_model ([join [lmap port $ports { format {.%1$s(%1$s)} [lindex $port 2] }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design nlc_model_top
} else {
  error "views_liberty.tcl: VIEWS_CHECK_SIDE is flat or model, not $side"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port delays of the mode give way to those of the samples. The model
# stands for every inner constraint, so only the commands on ports, port
# clocks and derates are kept for it. The derates then act as the chip's own.
set commands [sdc_commands $::env(VIEWS_CHECK_SDC)]

# Generated clocks by master
set derived {}
foreach command $commands {
  if {[regexp {^\s*create_generated_clock\M.*-name\s+\{?([\w]+)} $command -> name]
      && [regexp {\-master_clock\s+(?:\[get_clocks\s+)?\{?([\w]+)} $command -> master]} {
    dict lappend derived $master $name
  }
}
set inner_clocks [concat {*}[dict values $derived]]

set port_commands {create_clock set_clock_uncertainty set_load set_case_analysis set_propagated_clock set_timing_derate}
foreach command $commands {
  regexp {^\s*(\S+)} $command -> verb
  if {$verb in {set_input_delay set_output_delay}} continue
  if {$side eq "model"} {
    if {$verb ni $port_commands || [regexp {get_(pins|cells|nets|lib_cells)} $command]} continue
    set inner 0
    foreach name $inner_clocks {
      incr inner [regexp "\\m$name\\M" $command]
    }
    if {$inner} continue
  }
  uplevel #0 $command
}
set_propagated_clock [all_clocks]

# The model's arcs hold the block's derates, so the chip exempts its instance
# from its own, as the integration notes tell
if {$side eq "model"} {
  set_timing_derate -early 1.0 -cell_delay [get_cells u_model]
  set_timing_derate -late  1.0 -cell_delay [get_cells u_model]
}

# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------
# Each sample is timed alone from the edge at its clock port, with no budget
# outside, so that the figures are those of the block. Only paths within the
# sample's clock and the clocks generated from it count, because the model
# holds no exception between clocks.
proc clocks_of {clock} {
  set names [list $clock]
  if {$::side eq "flat" && [dict exists $::derived $clock]} {
    lappend names {*}[dict get $::derived $clock]
  }
  get_clocks $names
}

proc put_row {channel kind port clock figure value} {
  puts $channel [format "%-6s %-20s %-10s %-6s %10s" $kind $port $clock $figure $value]
}

set output [open $table w]
put_row $output kind port clock figure ps
foreach {kind clock port} $samples {
  set pin [get_ports $port]
  if {$kind eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $pin
    foreach {figure delay} {setup max hold min} {
      set paths [find_timing_paths -from $pin -to [clocks_of $clock] -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        put_row $output $kind $port $clock $figure none
        continue
      }
      # Setup counts back from the next edge, hold on from this one, and
      # both hold the uncertainty
      set slack [get_property [lindex $paths 0] slack]
      set period [get_property [get_clocks $clock] period]
      set value [expr {$figure eq "setup" ? $period - $slack : -$slack}]
      put_row $output $kind $port $clock $figure [format %.2f $value]
    }
    unset_input_delay -clock [get_clocks $clock] $pin
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $pin
    foreach {figure delay} {late max early min} {
      set paths [find_timing_paths -from [clocks_of $clock] -to $pin -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        put_row $output $kind $port $clock $figure none
        continue
      }
      set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
      put_row $output $kind $port $clock $figure [format %.2f $arrival]
    }
    unset_output_delay -clock [get_clocks $clock] $pin
  }
}
close $output
