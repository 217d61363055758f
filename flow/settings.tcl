# ----------------------------------------------------------------------------
# settings.tcl : layout settings of nlc by stage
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
set core_utilization   0.63
# Placement repair, clock trees and hold buffers added 11% to the standard
# cell area of the synthesized netlist in the first routed run (runs/r03), so the
# outline is drawn for that growth and the routed design lands at the target.
set layout_growth      1.11
set edge_ratio         1.6
set core_margin        1.08
# Outline of every release since 1.0, 231.984 x 144.990 um
set core_rows          529
set core_sites         4256
set row_site           asap7sc7p5t
set site_width         0.054
set row_height         0.27
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
set tap_halo_x         1.0
set tap_halo_y         0.54

# Bus column, x from west to east. Its stages sit in bands along the south and
# north edges, and the rest of the column is a soft blockage, which keeps the
# data path out but lets buffers and small gates legalize into it.
set bus_column         {4.0 44.0}
set column_channel     6.0
set south_band_cells   {u_bus_pipe.south_stage* u_occ_acq.* u_rst_acq.*}
set north_band_cells   {u_bus_pipe.north_stage*}
set band_density       0.5
set band_least_height  8.1
set smp_occ_cells      {u_occ_smp.*}
set smp_occ_box        {6.0 10.0}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set west_layers        {M4 M6}
set east_layers        {M4 M6}
set south_layers       {M5 M7}
set north_layers       {M5 M7}
set strap_clearance    0.15

# Edge spans as shares of the edge, from south to north or west to east
set smp_span           {0.30 0.70}
set err_span           {0.06 0.30}
set cor_span           {0.34 0.72}
set south_east_span    {0.80 0.985}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set pair_channel_min   4.0
# Back-to-back macros keep apart by the M1 to M4 spacing of their edge pins
set pair_gap           0.108
set pair_channel_max   8.0
set east_strip_min     12.0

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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        {smp 26 acq 3 fab 3}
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
set spare_domain_radius  15.0
set spare_second_domain  5
