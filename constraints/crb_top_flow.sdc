# MODE
# The flow times the functional mode with scan_en left free, so that hold repair also covers
# the shift paths from each flop to the next one on its chain. Sign-off holds it in each mode.
set scan_enable_free 1

set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir crb_top_func.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir crb_top_func.sdc]

# PARTITION PINS
# The partition's timing views hold scalar setup arcs written at an input edge of at most
# 0.6 ns, so the flow keeps every edge into a partition data pin at or below it.
set partition_inputs [get_pins -quiet u_part*/* -filter "direction == input"]
set partition_inputs [delete_from_list $partition_inputs [get_pins -quiet u_part*/clk_core]]
if {[llength $partition_inputs] > 0} {
  set_max_transition 0.6 $partition_inputs
}
