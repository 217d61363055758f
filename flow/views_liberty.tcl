# ----------------------------------------------------------------------------
# views_liberty.tcl : timing model of one mode at one corner
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Timer settings that the tool include gives
if {[info exists ::env(VIEWS_TIMER_COMMANDS)]} {
  eval $::env(VIEWS_TIMER_COMMANDS)
}

# The constraints hold no driving cell. One on a clock port would be counted
# into every arc of the model.
read_sdc $::env(VIEWS_MODE_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name nlc $::env(VIEWS_OUT)
