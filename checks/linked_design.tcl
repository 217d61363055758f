# ----------------------------------------------------------------------------
# linked_design.tcl : both levels linked, with parasitics and a mode
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

proc plain {name} { string map {\\ {}} $name }

# A DEF is routed when its regular nets carry wires
proc is_routed {def} {
  set file [open $def]
  set routed 0
  set in_nets 0
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {\+ (ROUTED|FIXED) M\d} $line]} {
      set routed 1
      break
    }
  }
  close $file
  return $routed
}

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
set block_master $::env(CHECK_BLOCK_MASTER)
set block_copies $::env(CHECK_BLOCK_COPIES)

set levels [list top $::env(CHECK_TOP_NAME) block $block_master]
foreach {key level} $levels {
  set prefix [string toupper $key]
  set parasitics $::env(CHECK_${prefix}_PARASITICS)
  if {$parasitics ni {extracted estimated}} {
    fail "the parasitics of $level are extracted or estimated, not '$parasitics'"
  }
  dict set inputs $key parasitics $parasitics
  foreach item {NETLIST DEF SPEF} {
    set path [string trim $::env(CHECK_${prefix}_$item)]
    if {$path eq ""} {
      set what [dict get {NETLIST netlist DEF layout SPEF "extracted parasitics"} $item]
      fail "no $what of $level given"
    }
    if {![file exists $path]} {
      if {$item eq "SPEF"} {
        fail "no parasitics of $level: $path is missing, and the check never estimates wires in their place"
      }
      fail "missing input $path"
    }
    dict set inputs $key $item $path
  }
  dict set inputs $key routed [is_routed [dict get $inputs $key DEF]]
  if {[file mtime [dict get $inputs $key SPEF]] < [file mtime [dict get $inputs $key DEF]]} {
    fail "parasitics [dict get $inputs $key SPEF] are older than the layout [dict get $inputs $key DEF]"
  }
}

# Wires estimated from placement serve only an unrouted layout
foreach {key level} $levels {
  if {[dict get $inputs $key parasitics] eq "estimated" && [dict get $inputs $key routed]} {
    fail "$level layout [dict get $inputs $key DEF] is routed, and a routed layout is timed only with extracted parasitics"
  }
}

# ----------------------------------------------------------------------------
# Netlists, linked with every copy of the block
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_verilog [dict get $inputs top NETLIST]
read_verilog [dict get $inputs block NETLIST]
link_design $::env(CHECK_TOP_NAME)
if {![sta::network_is_linked]} {
  fail "the netlists do not link"
}

set copies [lsort [lmap cell [get_cells -hierarchical * -filter "ref_name == $block_master"] { get_full_name $cell }]]
if {[llength $copies] != $block_copies} {
  fail "[llength $copies] instances of $block_master, $block_copies expected"
}
foreach copy $copies {
  if {[get_property [get_cells $copy] is_hierarchical] ne "1"} {
    fail "$copy is not linked to the netlist of $block_master"
  }
}

# ----------------------------------------------------------------------------
# Parasitics of each level, the block's once for each copy
# ----------------------------------------------------------------------------
read_spef [dict get $inputs top SPEF]
foreach copy $copies {
  read_spef -path $copy [dict get $inputs block SPEF]
}

# Every net with a load carries wires of its level. A driver without loads
# (an open spare output, an adder's unused carry) has none and needs none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed line of the annotation report: '$line'"
  }
  if {$net in {"" NULL}} continue
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $pins finish
  if {$loads} {
    lappend bare $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no summary in the annotation report"
}
if {[llength $bare]} {
  fail "[llength $bare] loaded nets without parasitics, such as [lrange $bare 0 2]"
}
if {$partial} {
  fail "$partial nets with parasitics on one level only"
}

set source_note [join [lmap {key level} $levels {
  string cat "$level [dict get $inputs $key NETLIST] with [dict get $inputs $key parasitics] [dict get $inputs $key SPEF]"
}] ", "]
puts "$label: $source_note, [llength $copies] copies of $block_master ([join $copies {, }]),\
 $unannotated drivers without loads left bare"

# ----------------------------------------------------------------------------
# Mode constraints of the top, on the built tree
# ----------------------------------------------------------------------------
# Port budgets then count from the mean arrival at the registers, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
