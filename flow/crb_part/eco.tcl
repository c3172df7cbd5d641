source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# EDITS
# Each edit answers a miss of the first sign-off run on the routed partition (run final-1).
# Port buffers: the stitched chains reached these ports straight from a flop.
set port_buffers {scan_in[0] scan_out[0] scan_out[1]}
# Hold at the fast corner: 0.038 ns short at the odd coefficient bank's data input.
set hold_pins {u_odd_coefficients.u_macro/A_DIN[39]}
# Slew at the slow corner: the BIST enables and address bit 0 run to all four banks, and
# reached the north banks at up to 0.602 ns against 0.595 (runs final-1 and final-2).
set slew_nets {
  {u_even_history.u_macro/A_BIST_MEN u_even_coefficients.u_macro/A_BIST_MEN}
  {u_even_history.u_macro/A_BIST_ADDR[0] u_even_coefficients.u_macro/A_BIST_ADDR[0]}
  {u_even_history.u_macro/A_BIST_WEN u_even_coefficients.u_macro/A_BIST_WEN}
  {u_even_history.u_macro/A_BIST_REN u_even_coefficients.u_macro/A_BIST_REN}
}

remove_fillers
global_route -start_incremental
set touched {}

proc pin_location {pin} {
  set box [[[ord::get_db_block] findITerm $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set index 0
foreach port $port_buffers {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lappend touched [$net getName]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, 20.0), 930.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, 20.0), 780.0)}]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  } else {
    # A chain ends on a flop whose output also feeds logic, and a buffer on that whole net
    # leaves the port beside the logic. The port gets a net and a buffer of its own.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_port_buffer_$index]
    set port_net [odb::dbNet_create $block eco_port_net_$index]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  lappend touched eco_port_net_$index
  incr index
}

set index 0
foreach pin $hold_pins {
  lappend touched [[[$block findITerm $pin] getNet] getName]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -location [pin_location $pin] \
    -buffer_name eco_hold_delay_$index -net_name eco_hold_net_$index
  lappend touched eco_hold_net_$index
  incr index
}

set index 0
foreach pins $slew_nets {
  lappend touched [[[$block findITerm [lindex $pins 0]] getNet] getName]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location [pin_location [lindex $pins 0]] \
    -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
  lappend touched eco_slew_net_$index
  incr index
}

# The tool appends a number to the names given to new buffers and nets, so the new nets are
# found through the new cells.
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}

# ANTENNA DIODES
# The new wires broke the antenna ratio at the new buffers and at the banks' pins in run
# final-2, so every gate input on a touched net gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || !([string match eco_* [$sink getName]] || [[$sink getMaster] isBlock])} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master eco_diode_$index]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr index
  }
}
puts "crb_part eco: $index antenna diodes"

# LEGALIZATION
# Only the new cells may move, so every other cell is locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# A net that the buffer insertion replaced no longer exists and has no wire to remove.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(CRB_PART_ECO_ODB)
