# ----------------------------------------------------------------------------
# views_netlist.tcl : final netlist with and without physical cells
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_DB)

# Cells without a signal pin (fill, taps)
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical_cells} continue
  set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
  if {[llength $signals] == 0} {
    lappend physical_cells $name
  }
}
puts "views_netlist.tcl: physical cells [lsort $physical_cells]"

write_verilog -remove_cells $physical_cells $::env(VIEWS_OUT)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_OUT)
