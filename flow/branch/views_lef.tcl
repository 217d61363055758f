# ----------------------------------------------------------------------------
# views_lef.tcl : abstract of the partition, M7 open but for supply
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_DB)

set blocked $::env(VIEWS_RUN_PREFIX)_blocked.lef
set shapes  $::env(VIEWS_RUN_PREFIX)_shapes.lef
set free_layer $::env(VIEWS_FREE_LAYER)

# Every layer in use is blocked over the whole outline, as the stock flow
# writes a block's abstract. The top routes its bus over the partition on the
# free layer, so there the obstructions are the shapes themselves, which must
# all lie on the supply straps.
write_abstract_lef -bloat_occupied_layers $blocked
write_abstract_lef $shapes

# ----------------------------------------------------------------------------
# Shapes of a layer in the OBS or a PIN section of an abstract
# ----------------------------------------------------------------------------
proc section_rects {file section layer_name} {
  set channel [open $file]
  set rects {}
  set inside 0
  set on_layer 0
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS" && $section eq "OBS"} {
      set inside 1
    } elseif {[lindex $words 0] eq "PIN" && $section eq "PIN [lindex $words 1]"} {
      set inside 1
    } elseif {$inside && ([lindex $words 0] eq "END" && [llength $words] <= 2 &&
                          ($section eq "OBS" || [lindex $words 1] eq [lindex $section 1]))} {
      set inside 0
    } elseif {$inside && [lindex $words 0] eq "LAYER"} {
      set on_layer [expr {[lindex $words 1] eq $layer_name}]
    } elseif {$inside && $on_layer && [lindex $words 0] eq "RECT"} {
      lappend rects [lrange $words 1 4]
    }
  }
  close $channel
  return $rects
}

# ----------------------------------------------------------------------------
# Free layer: only supply
# ----------------------------------------------------------------------------
set supply {}
foreach net {VDD VSS} {
  lappend supply {*}[section_rects $shapes "PIN $net" $free_layer]
}
if {![llength $supply]} {
  error "views_lef.tcl: no supply pin on $free_layer"
}

# An obstruction may only cover supply straps, which the abstract merges in
# pairs with the gap between them
set obstructions [section_rects $shapes OBS $free_layer]
foreach rect $obstructions {
  lassign $rect x0 y0 x1 y1
  set covered 0.0
  foreach strap $supply {
    lassign $strap sx0 sy0 sx1 sy1
    set overlap [expr {max(0.0, min($x1, $sx1) - max($x0, $sx0))}]
    set covered [expr {$covered + $overlap}]
  }
  set gap [expr {($x1 - $x0) - $covered}]
  if {$covered == 0.0 || $gap > 0.2} {
    error "views_lef.tcl: $free_layer carries more than supply at $rect, [format %.3f $gap] um of it off the straps"
  }
}

# ----------------------------------------------------------------------------
# Write: the blocked abstract with the free layer's shapes in its OBS
# ----------------------------------------------------------------------------
set source [open $blocked]
set target [open $::env(VIEWS_OUT) w]
set inside 0
set skip 0
while {[gets $source line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set inside 1
  } elseif {$inside && [lindex $words 0] eq "END"} {
    set inside 0
    set skip 0
  } elseif {$inside && [lindex $words 0] eq "LAYER"} {
    set skip [expr {[lindex $words 1] eq $free_layer}]
    if {$skip} {
      puts $target $line
      foreach rect $obstructions {
        puts $target "     RECT  [join $rect { }] ;"
      }
      continue
    }
  }
  if {$skip && [lindex $words 0] eq "RECT"} continue
  puts $target $line
}
close $source
close $target
puts "views_lef.tcl: $free_layer obstructions [llength $obstructions], all on the supply straps"
