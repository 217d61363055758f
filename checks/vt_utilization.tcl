# ----------------------------------------------------------------------------
# vt_utilization.tcl : SLVT share and utilization of the layout
# ----------------------------------------------------------------------------

# Limits of the specification, and the utilization band about its 63% target
set slvt_limit        35.0
set utilization_low   60.0
set utilization_high  66.0

set label "vt_utilization"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

if {![file exists $::env(CHECK_DEF)]} {
  fail "missing input $::env(CHECK_DEF)"
}
foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Instances by flavour and area
# ----------------------------------------------------------------------------
# Taps count in the area but are no logic. Fillers and decaps (class SPACER)
# fill what is left, so they count in neither figure.
set flavours   [dict create L 0 R 0 SL 0]
set logic      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {$type in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail "no threshold flavour in master [$master getName]"
  }
  dict incr flavours $flavour
  incr logic
}
if {$logic == 0} {
  fail "no logic instances in $::env(CHECK_DEF)"
}

set core [$block getCoreArea]
set core_area   [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share  [expr {100.0 * [dict get $flavours SL] / $logic}]

# ----------------------------------------------------------------------------
# Report and judge
# ----------------------------------------------------------------------------
puts "$label: [file tail $::env(CHECK_DEF)] from [file dirname $::env(CHECK_DEF)]"
puts [format "%-24s %10d" "logic instances" $logic]
dict for {flavour count} $flavours {
  puts [format "%-24s %10d %7.2f %%" "  flavour $flavour" $count [expr {100.0 * $count / $logic}]]
}
puts [format "%-24s %10.1f um2" "cell area with taps" $cell_area]
puts [format "%-24s %10.1f um2" "macro area" $macro_area]
puts [format "%-24s %10.1f um2" "core area" $core_area]
puts [format "%-24s %10.2f %%" "utilization" $utilization]

set failures {}
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT share %.2f %% over %.0f %%" $slvt_share $slvt_limit]
}
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  lappend failures [format "utilization %.2f %% outside %.0f to %.0f %%" $utilization $utilization_low $utilization_high]
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts [format "PASS %s: SLVT %.2f %% of instances, utilization %.2f %%" $label $slvt_share $utilization]
exit 0
