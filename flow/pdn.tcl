# ----------------------------------------------------------------------------
# pdn.tcl : rails, straps and the M8/M9 supply mesh
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default arrays put V6 cuts 34 nm apart where 45 nm are needed, and
# V8 arrays at their least pitch break the GDS wire check, so both get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_pitch_m8_m9

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# The M8 straps land on the partitions' M7 supply straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master -halo $partition_halo
add_pdn_connect -grid partition -layers {M7 M8}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run on M4 and meet the M5 straps that cross the macro.
# The halo must stay inside the rows that the taps cut away.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $tap_halo_x $tap_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# M7 over a partition carries only the partition's own supply straps and the
# top's signals south to north. Blockages on M7 over the partitions keep the
# core grid's M7 straps off them while the grid is built, and go after it.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set outline [$inst getBBox]
  lappend m7_blockages [odb::dbObstruction_create $block $m7 [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
}

pdngen

foreach blockage $m7_blockages {
  odb::dbObstruction_destroy $blockage
}

