# ----------------------------------------------------------------------------
# views_sdc.tcl : mode constraints with every value resolved
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from the mean arrival at the port registers of the tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEWS_OUT)
