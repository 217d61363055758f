# ----------------------------------------------------------------------------
# views_lef.tcl : abstract of the final layout
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_DB)

# Every layer that carries metal is blocked over the whole outline, M8 and M9
# of the supply mesh included, as the stock flow writes a block's abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
