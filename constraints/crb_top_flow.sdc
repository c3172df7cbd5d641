# MODE
# The flow times the functional mode with scan_en left free, so that hold repair also covers
# the shift paths from each flop to the next one on its chain. Sign-off holds it in each mode.
set scan_enable_free 1

set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir crb_top_func.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir crb_top_func.sdc]
