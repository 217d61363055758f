# ----------------------------------------------------------------------------
# eco1_edit.tcl : netlist edit of ECO 1, for layout and netlist
# ----------------------------------------------------------------------------
# Each calibration macro's enable and its gate's enable become
# enable & armed & ~test_mode, and the gate's test enable is tied low. The arm
# flop takes ~test_mode & (armed | ~reset): test mode clears it, and the first
# domain reset after test mode sets it. In functional mode the domain reset
# is the synchronizer's second stage, which is therefore read directly.

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# The arm flop is a plain one, kept off the scan chains
set flop_master       DFFHQNx1_ASAP7_75t_R
set next_master       AOI21x1_ASAP7_75t_R
set open_master       NOR2x1_ASAP7_75t_R
set inverter_master   INVx1_ASAP7_75t_R
set and_master        AND2x2_ASAP7_75t_R
set tie_master        TIELOx1_ASAP7_75t_R
set gate_pattern      {g_branch\[*\].u_cal_store.u_ram.u_clock_gate.u_cell}
set macro_pattern     {g_branch\[*\].u_cal_store.u_ram.u_macro}
set reset_stage       {u_rst_smp.second_stage$_DFF_P_}

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------
# Instance names hold escaped brackets, so they are matched without them
proc plain_name {name} {
  string map {\\ ""} $name
}

proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1_edit.tcl: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc find_plain {plain} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name [$inst getName]] eq $plain} {
      return $inst
    }
  }
  error "eco1_edit.tcl: no instance $plain"
}

# Instances whose plain names match a pattern, in name order
proc eco1_cells {pattern} {
  set found {}
  foreach name [lsort [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]] {
    if {[string match $pattern [plain_name $name]]} {
      lappend found [[ord::get_db_block] findInst $name]
    }
  }
  return $found
}

# Plain name of a gate's calibration store
proc eco1_store {gate} {
  set name [plain_name [$gate getName]]
  string range $name 0 [expr {[string first .u_ram. $name] - 1}]
}

proc new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1_edit.tcl: cannot create $name"
  }
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# Returns the new cells in placement order, each with the terminal that it
# should sit beside, as {INST {INST PIN}} pairs
proc eco1_edit {gates macros test_mode} {
  if {[llength $gates] == 0 || [llength $gates] != [llength $macros]} {
    error "eco1_edit.tcl: [llength $gates] calibration clock gates and [llength $macros] macros"
  }
  set second_stage_low [[iterm_of [find_plain $::reset_stage] QN] getNet]
  set second_stage [new_net eco1_reset_second_stage]
  set inverter [new_cell $::inverter_master eco1_reset_inv]
  [iterm_of $inverter A] connect $second_stage_low
  [iterm_of $inverter Y] connect $second_stage

  set placements {}
  set index 0
  foreach gate $gates macro $macros {
    set store [eco1_store $gate]
    set enable_flop [find_plain "$store.ram_enable\$_DFF_P_"]
    set enable [[iterm_of $gate ENA] getNet]
    if {[[iterm_of $macro ce_in] getNet] ne $enable} {
      error "eco1_edit.tcl: [$gate getName] ENA and [$macro getName] ce_in are on different nets"
    }
    set driver {}
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }

    # Arm flop on the enable register's clock, named as synthesis names it
    set flop [new_cell $::flop_master "[string map {[ \\[ ] \\]} $store].cal_armed\$_DFF_P_"]
    set armed_low [new_net eco1_cal_armed_n_$index]
    set armed_next [new_net eco1_cal_armed_next_$index]
    [iterm_of $flop CLK] connect [[iterm_of $enable_flop CLK] getNet]
    [iterm_of $flop D] connect $armed_next
    [iterm_of $flop QN] connect $armed_low

    set next [new_cell $::next_master eco1_cal_aoi_$index]
    [iterm_of $next A1] connect $armed_low
    [iterm_of $next A2] connect $second_stage
    [iterm_of $next B] connect $test_mode
    [iterm_of $next Y] connect $armed_next

    # Enable of the macro and its gate
    set open_net [new_net eco1_cal_open_$index]
    set open [new_cell $::open_master eco1_cal_nor_$index]
    [iterm_of $open A] connect $armed_low
    [iterm_of $open B] connect $test_mode
    [iterm_of $open Y] connect $open_net

    set access_net [new_net eco1_cal_access_$index]
    set access [new_cell $::and_master eco1_cal_and_$index]
    [iterm_of $access A] connect $enable
    [iterm_of $access B] connect $open_net
    [iterm_of $access Y] connect $access_net
    foreach iterm [list [iterm_of $gate ENA] [iterm_of $macro ce_in]] {
      $iterm disconnect
      $iterm connect $access_net
    }

    set tie_net [new_net eco1_cal_gate_low_$index]
    set tie [new_cell $::tie_master eco1_cal_tie_$index]
    [iterm_of $tie L] connect $tie_net
    [iterm_of $gate SE] disconnect
    [iterm_of $gate SE] connect $tie_net

    # The flop beside the enable register, on its clock leaf, and the AND
    # gate beside the old enable driver, so the enable wire keeps its course
    lappend placements $flop [list $enable_flop CLK] $next [list $flop D] \
      $access [list [$driver getInst] [[$driver getMTerm] getName]] $open [list $access B] \
      $tie [list $gate SE]
    if {$index == 0} {
      lappend placements $inverter [list $next A2]
    }
    incr index
  }
  return $placements
}

# Terminal of a {INST PIN} pair
proc eco1_target {target} {
  iterm_of [lindex $target 0] [lindex $target 1]
}
