# ----------------------------------------------------------------------------
# eco1_netlist.tcl : ECO 1 edit of the synthesized netlist
# ----------------------------------------------------------------------------
# Release 1.1's synthesized netlist with the edit that the layout takes, as
# the reference of the sign-off equivalence check.

source [file join [file dirname [info script]] eco1_edit.tcl]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO1_NETLIST_IN)
link_design nlc

set block [ord::get_db_block]
set gates  [eco1_cells $gate_pattern]
set macros [eco1_cells $macro_pattern]
set cells_before [llength [$block getInsts]]
eco1_edit $gates $macros [$block findNet test_mode]
puts "eco1_netlist.tcl: [expr {[llength [$block getInsts]] - $cells_before}] cells added for [llength $gates] branches"

write_verilog $::env(ECO1_NETLIST_OUT)
