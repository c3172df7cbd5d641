source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# EDITS
# Port buffers: the stitched chains reached these ports straight from a flop (run final-1).
set port_buffers {scan_in[0] scan_out[0] scan_out[1]}

# ROUTED TIMING
# The repairs before routing work on estimated wires, so a few hold and slew misses reach
# the routed partition. It is extracted here as sign-off extracts it (the kit's rules,
# capacitance 1.12 times at slow and 0.88 times at fast), and every miss gets an edit below.
# Extraction runs in a session of its own, because write_spef crashed in this one with the
# timing libraries and constraints loaded.
set eco_spef $::env(RESULTS_DIR)/eco_nominal.spef
set ::env(CRB_ECO_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(CRB_ECO_SPEF) $eco_spef
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file join [file dirname [file normalize [info script]]] eco_extract.tcl] \
  > $::env(LOG_DIR)/eco_extract.log 2>@1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  scripts measure corner_spef.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner [corner_spef $eco_spef $corner]
}

# Hold at fast below 0.02 ns: a delay cell ahead of the endpoint, where setup at slow has at
# least 1 ns to spare. The path objects of one search are freed by the next, so the
# endpoints are read first.
set hold_misses {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 0.02] {
  dict set hold_misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set hold_pins {}
dict for {pin slack} $hold_misses {
  set setup [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -scenes slow] 0] slack]
  if {$setup < 1.0} {
    utl::error FLW 91 "Hold miss at $pin ($slack ns) with only $setup ns of setup slack."
  }
  lappend hold_pins $pin
  puts [format "crb_part eco: hold %.4f ns at %s, setup %.3f ns" $slack $pin $setup]
}

# Slew at slow over a pin's limit: a buffer beside the pin.
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow -digits 4 -max_count 200
set slew_report [sta::redirect_string_end]
set slew_pins {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    lappend slew_pins $pin
    puts "crb_part eco: slew $slew ns at $pin, limit $limit ns"
  } elseif {[string match *VIOLATED* $line]} {
    utl::error FLW 92 "Unread slew report line: $line"
  }
}
# The new buffer's input and diode load the old net, so every other SRAM pin on it gets a
# buffer as well (one such pin went from under its limit to 0.710 ns in the first round).
foreach pin $slew_pins {
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend slew_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}
set slew_pins [lsort -unique $slew_pins]
puts "crb_part eco: [llength $hold_pins] hold pins, [llength $slew_pins] slew pins"
file delete $eco_spef [corner_spef $eco_spef slow] [corner_spef $eco_spef fast]

remove_fillers
global_route -start_incremental
set touched {}

# SETUP AT SLOW
# A net that global routing underestimated can miss setup once extracted: in run final-4 an
# sdfrbpq_1 beside the history bank drove 149 fF to logic 350 um away, -0.294 ns at slow.
# Cells on the paths that miss are sized up in place, with the extracted parasitics, and
# their nets are routed again below.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0.05 -sequence sizeup -skip_last_gasp -verbose
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    puts "crb_part eco: setup, [dict get $masters $name] to [[$inst getMaster] getName] at $name"
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
puts "crb_part eco: [llength $resized] cells sized up for setup"

# Names with escaped characters are looked up through the timer.
proc pin_iterm {pin} {
  return [sta::sta_to_db_pin [get_pins $pin]]
}

proc pin_location {pin} {
  set box [[pin_iterm $pin] getBBox]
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

    # With the port buffer the flop's net can pass the kit's fanout limit of 8 (nine loads
    # on u_column.row_started in run final-4), and its other loads then get a buffer.
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $loads] >= 8} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $loads] \
        -buffer_name eco_fanout_buffer_$index -net_name eco_fanout_net_$index
      lappend touched eco_fanout_net_$index
      puts "crb_part eco: [llength $loads] loads of [$net getName] behind a buffer"
    }
  }
  lappend touched eco_port_net_$index
  incr index
}

set index 0
foreach pin $hold_pins {
  lappend touched [[[pin_iterm $pin] getNet] getName]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -location [pin_location $pin] \
    -buffer_name eco_hold_delay_$index -net_name eco_hold_net_$index
  lappend touched eco_hold_net_$index
  incr index
}

# Strict antenna: a gate inside u_odd_coefficients behind A_ADDR[6] or A_BIST_ADDR[6] read a
# cumulative ratio of 222.6 at Metal3 in the strict deck of make antenna-strict (run
# signoff-17), which the kit's deck and signoff pass. Each pin gets a buffer beside it, whose
# larger input gate then ends the long wire.
set antenna_pins {u_odd_coefficients.u_macro/A_ADDR[6] u_odd_coefficients.u_macro/A_BIST_ADDR[6]}
set index 0
foreach pin $antenna_pins {
  lappend touched [[[pin_iterm $pin] getNet] getName]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] -location [pin_location $pin] \
    -buffer_name eco_antenna_buffer_$index -net_name eco_antenna_net_$index
  lappend touched eco_antenna_net_$index
  incr index
}
puts "crb_part eco: [llength $antenna_pins] buffers for the strict antenna deck"

set index 0
foreach pin $slew_pins {
  lappend touched [[[pin_iterm $pin] getNet] getName]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location [pin_location $pin] \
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
  if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lsearch -exact $resized $inst] < 0} {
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

# ANTENNA REPAIR
# Routing in place can leave a net over the antenna ratio that the repair after the main
# routing had left clean (a Metal3 ratio of 217 against 200 on odd_coefficient[19] in run
# signoff-11), so the flow's own repair runs again until the check is clean.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  incr antenna_rounds
}
if {[check_antennas]} {
  utl::error FLW 93 "Antenna violations remain after $antenna_rounds repair rounds."
}
puts "crb_part eco: $antenna_rounds antenna repair rounds"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(CRB_PART_ECO_ODB)
