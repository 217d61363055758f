# ----------------------------------------------------------------------------
# settings.tcl : layout settings of nlc_b2 by stage
# ----------------------------------------------------------------------------

set design_top     nlc
set platform_dir   $::env(PLATFORM_DIR)
set stage_dir      $::env(STAGE_DIR)
set constraints    $::env(LAYOUT_SDC)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set dont_use_cells $::env(LAYOUT_DONT_USE)
set signal_layers  M2-M7
set clock_layers   M4-M7

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_technology {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# The partition's timing view at the slow or the fast corner
proc partition_lib {corner} {
  set libraries [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach lib $libraries {
    if {[string match "${::partition_master}_*" [file tail $lib]]} {
      return $lib
    }
  }
  error "settings.tcl: no $::partition_master view among the $corner libraries"
}

# Common to every stage after the libraries are read
proc set_layout_rules {} {
  source $::platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops power grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partitions count by their outline. Placement repair, clock trees and
# hold buffers added 11% to the standard cell area of the flat block's
# synthesized netlist (runs/r03), so the top's own cells are drawn with that
# growth.
set core_utilization   0.63
set layout_growth      1.11
set edge_ratio         1.6
set core_margin        1.08
set row_site           asap7sc7p5t
set site_width         0.054
set row_height         0.27
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
set tap_halo_x         1.0
set tap_halo_y         0.54

# Partitions in the middle, one above the other, copy 0 to the south. An
# origin lies on a common multiple of the site width and the M5 and M7 pitches
# in x, and of the row height and the M4 and M6 pitches in y, so that the
# partition's rows and pins meet the top's rows and tracks. The channel
# between the copies is the least one, grown to the next step of that grid.
set partition_master   nlc_branch
set partition_channel  20.0
set partition_grid_x   1.728
set partition_grid_y   8.64

# Bus stages in bands under and over the partitions, their registers
# placed under their pins. A fence keeps every other cell out, so only the
# clock controllers get one: the smp one at the west end of the partitions'
# channel, where its tree runs east along the channel, the acq one over the
# south band's rows west of the partitions.
set band_least_height  5.4
# The first stage drives its bit over the partitions on M7, some 45 fF with
# no buffer on the way, which took the x1 flop's output to 740 ps of slew
set bus_driver_cell    SDFHx4_ASAP7_75t_R
set smp_occ_cells      {u_occ_smp.*}
set smp_occ_box        {6.0 10.0}
set acq_occ_cells      {u_occ_acq.* u_rst_acq.*}
set acq_occ_box        {10.0 10.0}
# Rows of the host read word's group at the channel's west end are this
# wide. The error capture's read word fills the width of its pin channel.
set host_read_cells    {u_smp_regs.hs_rdata*}
set error_read_cells   {u_capture.read_error_data*}
set group_width        8.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set west_layers        {M4 M6}
set east_layers        {M4 M6}
set south_layers       {M5 M7}
set north_layers       {M5 M7}
set strap_clearance    0.15

# Edge spans as shares of the edge, from south to north
set smp_span           {0.30 0.70}
set err_span           {0.25 0.42}
set cor_span           {0.46 0.76}
# Bus pins stay this far inside the partitions' west and east edges (um)
set bus_inset          4.0
set pin_corner_margin  2.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Capture macros stand in columns of four, one bank to a row, and the columns
# in back-to-back pairs. Two columns face each other across a pin channel.
set column_macros      4
set pair_channel       5.5
# Back-to-back macros keep apart by the M1 to M4 spacing of their edge pins
set pair_gap           0.108
# Stacked macros keep apart by the taps' halo above and below
set column_gap         1.08
# West block: input capture slices 0 and 1 across a channel, then both
# calibration SRAMs stacked with their pins east, each level with its
# partition. Each calibration store sits in the gap on its SRAM's pin side.
set cal_store_gap      18.0
# East block: input capture slice 2 facing the partitions' outputs, then the
# three error capture slices, the last one facing the error port registers
# along the east edge
set east_gap           9.0
set east_strip         5.5
# Pins of the south edge keep this far east of the partitions
set block_gap          6.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
#               layer  width  spacing  pitch  offset
set straps {
                M5     0.120  0.072    5.40   0.300
                M6     0.288  0.096    5.40   0.513
                M7     0.544  0.128   10.80   1.200
                M8     1.600  1.000   10.80   2.400
                M9     1.600  1.000   10.80   4.000
}
set rail_width         0.018
set via_pitch_m6_m7    0.078
set via_pitch_m8_m9    0.114
# The partitions carry their own grid up to their M7 supply straps, and the
# top's M8 straps land on them. Their halo keeps the top's rails and lower
# straps off the edge.
set partition_halo     {0.5 0.5}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The partitions' chains take the first scan ports, ten in each copy, and
# the top's chains the ports after them
set scan_chains        {smp 6 acq 3 fab 3}
set partition_chains   10
set scan_twins         {DFFHQNx SDFHx DFFLQNx SDFLx}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
# The calibration store's arm register stays a plain flop off the chains, so
# that shifting cannot arm the macro before the reset after a test
set scan_kept_cells    {*u_cal_store.cal_armed*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.72
set place_seed         1

# Scan enable tree: {cell fanout} by level from the pins up, the root's cell
# and the longest wire between repeaters (um)
set scan_tree_levels   {{BUFx4f_ASAP7_75t_L 24} {BUFx8_ASAP7_75t_L 8} {BUFx12f_ASAP7_75t_L 4} {BUFx12f_ASAP7_75t_L 2}}
set scan_tree_root     BUFx16f_ASAP7_75t_L
set scan_tree_reach    40.0

# Spare cells, by group: name, cell, count
set spare_mix {
                inv    INVx2_ASAP7_75t_L    2
                buf    BUFx2_ASAP7_75t_L    2
                nand2  NAND2x1_ASAP7_75t_L  2
                nor2   NOR2x1_ASAP7_75t_L   2
                aoi21  AOI21x1_ASAP7_75t_L  1
                oai21  OAI21x1_ASAP7_75t_L  1
                xor2   XOR2x1_ASAP7_75t_L   2
                xnor2  XNOR2x1_ASAP7_75t_L  2
                ao22   AO22x1_ASAP7_75t_L   1
                dff    SDFHx1_ASAP7_75t_R   2
}
set spare_tie_cell       TIELOx1_ASAP7_75t_L
set spare_tie_fanout     18
set spare_pitch          30.0
set spare_tile_least     200
set spare_tile_dense     2000
set spare_reach          25.0
# Reach to a group's centre after legalization: the spare check's 30 um less
# 3 um for the moves of the later stages
set spare_reach_placed   27.0
set spare_domain_radius  15.0
set spare_second_domain  5
