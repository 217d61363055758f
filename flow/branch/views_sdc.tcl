# ----------------------------------------------------------------------------
# views_sdc.tcl : mode constraints with every value resolved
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

# Port budgets count from the mean arrival at the registers of the tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEWS_OUT)
