# ----------------------------------------------------------------------------
# place.tcl : scan stitching, spares, placement and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/reports.tcl

read_libraries
read_db $::env(PARTITION_INPUT_DB)
read_sdc $constraints
set_layout_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set modes func

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# Chains are stitched on a wire-length placement, then the cells are placed
# again for timing with the chains in place.
global_placement -density $place_density -random_seed $place_seed -skip_io

source $flow_dir/scan.tcl
stitch_scan_chains

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

source $flow_dir/spares.tcl
insert_spare_cells

# Every port that switches meets a buffer first, so the top sees one known
# load and drive on each pin
buffer_ports -inputs -outputs

# Scan enable tree
# buffer_ports leaves out scan_en, which case analysis holds in this mode, and
# repair would buffer it for slew alone, as a chain along its wire. Its delay
# to the scan enables is the setup time of the partition's scan_en pin, which
# the top's capture-mode bound must cover, so it gets a tree by place with a
# port buffer of its own. The pin's own net is kept as it is, or the repairs
# hang more cells on it.
source $flow_dir/../scan_tree.tcl
build_scan_tree $scan_enable_port $scan_tree_levels $scan_tree_root $scan_tree_reach
set_dont_touch [get_nets $scan_enable_port]

estimate_parasitics -placement
repair_design {*}$::env(PARTITION_DESIGN_REPAIR_OPTIONS)
repair_timing -setup -setup_margin $setup_margin

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def

# ----------------------------------------------------------------------------
# Reports at the slow corner, ideal clock
# ----------------------------------------------------------------------------
estimate_parasitics -placement
timing_summary $stage_dir/timing.rpt
worst_paths $stage_dir/paths {}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
utilization_report $stage_dir/utilization.rpt
