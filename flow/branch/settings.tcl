# ----------------------------------------------------------------------------
# settings.tcl : layout settings of nlc_branch by stage
# ----------------------------------------------------------------------------

set design_top     nlc_branch
set platform_dir   $::env(PARTITION_PLATFORM_DIR)
set stage_dir      $::env(STAGE_DIR)
set constraints    $::env(PARTITION_SDC)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set dont_use_cells $::env(PARTITION_DONT_USE)
# M7 stays free over the partition for the top's bus, apart from the supply
# straps, so signals and clocks end at M6
set signal_layers  M2-M6
set clock_layers   M4-M6
set top_layer      M6

proc read_libraries {} {
  foreach lib $::env(PARTITION_LIBS) {
    read_liberty $lib
  }
}

proc read_technology {} {
  foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
  }
}

# Every mode at the slow and the fast corner, the main mode first
proc read_scenes {} {
  set libraries {}
  foreach lib [concat $::env(PARTITION_LIBS) $::env(PARTITION_FAST_LIBS)] {
    if {$lib ni $libraries} {
      read_liberty $lib
      lappend libraries $lib
    }
  }
}

proc define_mode_scenes {} {
  set ::modes [dict keys $::env(PARTITION_MODES)]
  dict for {mode sdc} $::env(PARTITION_MODES) {
    read_sdc -mode $mode $sdc
  }
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(PARTITION_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(PARTITION_FAST_LIBS)
  }
  set_mode [lindex $::modes 0]
}

# Port budgets count from the mean arrival at the registers of the built tree
proc read_modes_after_tree {} {
  set ::clock_tree_built 1
  dict for {mode sdc} $::env(PARTITION_MODES) {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::modes 0]
}

proc set_layout_rules {} {
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The two copies stand one above the other at the top with a channel of about
# 20 um, which fixes the die height. The width follows from the netlist's area.
set die_height         74.0
set core_utilization   0.70
set layout_growth      1.11
set core_margin        1.08
set row_site           asap7sc7p5t
set site_width         0.054
set row_height         0.27
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers         {M4 M6}
set strap_clearance    0.15
set edge_end           0.02

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M7 straps are the supply pins, and the top's M8 mesh lands on them.
# Between two pairs about 150 of the 169 M7 tracks stay free for the top.
#               layer  width  spacing  pitch  offset
set straps {
                M5     0.120  0.072    5.40   0.300
                M6     0.288  0.096    5.40   0.513
                M7     0.544  0.128   10.80   1.200
}
set rail_width         0.018
set via_pitch_m6_m7    0.078
set supply_pin_layer   M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count   10
set scan_twins         {DFFHQNx SDFHx DFFLQNx SDFLx}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set clock_port         clk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.74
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

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# SLVT buffers took the tree from about 183 to 140 ps at SS on the first
# placement (RVT and LVT, as the builder picks them, 183 and 154 ps)
set tree_root_cell     BUFx24_ASAP7_75t_SL
set tree_buffers       {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_wire_layer   M5
set trunk_layers       M5-M6
set trunk_rule_layers  M5:M6
set setup_margin       5
set cts_hold_margin    15
set route_hold_margin  10

# ----------------------------------------------------------------------------
# Routing and final views
# ----------------------------------------------------------------------------
set bottom_layer       M2
set extraction_rules   $platform_dir/rcx_patterns.rules
set filler_cells       [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
