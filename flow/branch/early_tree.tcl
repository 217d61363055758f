# ----------------------------------------------------------------------------
# early_tree.tcl : estimated clock tree on the placed partition
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $::env(PARTITION_INPUT_DB)
read_sdc $constraints
set_layout_rules
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_wire_rc -clock -layer $clock_wire_layer

# The tree is built as the clock tree stage builds it, without its repair,
# so that the early models carry an insertion delay
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root_cell -buf_list $tree_buffers {*}$::env(PARTITION_TREE_OPTIONS)

write_db $stage_dir/${design_top}_tree.odb
