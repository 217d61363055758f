# ----------------------------------------------------------------------------
# views_spef.tcl : extracted parasitics of the final layout
# ----------------------------------------------------------------------------

foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Cut resistance (ohms)
# The technology LEF and the extraction rules give vias no resistance. The
# values are those of the kit's RC settings, as sign-off extracts them.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of rules, so a single model serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_EXTRACTION_RULES)
write_spef $::env(VIEWS_SPEF)
