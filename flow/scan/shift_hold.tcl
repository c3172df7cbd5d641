source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT MODE
# The flow's constraints time the functional mode, in which the raw resets have no hold
# check, so the shift-only paths are repaired here with the shift constraints on the built tree.
set ::clock_tree_built 1
load_design 4_cts.odb 4_cts_shift.sdc
source $::env(CRB_RC_CORNERS)
estimate_parasitics -placement
report_worst_slack -min -digits 3

# HOLD REPAIR
repair_timing_helper -hold

# INPUT HOLD
# The input hold path of row_sync at fast read about 0.1 ns better here than at sign-off,
# where it missed by 6 ps, and a margin of 0.15 ns for the whole repair cost a functional scan
# hop its setup. So at the top every register pin that one of CRB_SHIFT_INPUT_HOLD_PORTS
# reaches with less hold slack than CRB_SHIFT_INPUT_HOLD_MARGIN gets a delay cell ahead of
# it. The ports are row_sync and row_first, whose 3.6 ns budgets of 7.142 ns leave room
# for a delay cell, and the AXI4-Lite write data, which reaches register data pins through
# one multiplexer, unlike the address inputs.
if {[info exists ::env(CRB_SHIFT_INPUT_HOLD_PORTS)]} {
  set input_pins {}
  foreach port [get_ports $::env(CRB_SHIFT_INPUT_HOLD_PORTS)] {
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max $::env(CRB_SHIFT_INPUT_HOLD_MARGIN)] {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      dict set input_pins [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  set index 0
  dict for {pin slack} $input_pins {
    set position [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[lindex $position 1] / double($dbu)}]
    set y [expr {[lindex $position 2] / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name shift_input_delay_$index -net_name shift_input_delay_net_$index
    puts [format "shift input hold: %.3f ns at %s, shift_input_delay_%d added" $slack $pin $index]
    incr index
  }
  puts "shift input hold: $index delay cells"
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $::env(RESULTS_DIR)/4_cts.odb
