# MODE
# The flow times the functional mode with scan_en left free, so that hold repair also covers
# the shift paths from each flop to the next one on its chain. Sign-off holds it in each mode.
set scan_enable_free 1

set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir crb_top_func.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir crb_top_func.sdc]

# SCAN ENABLE SETUP
# Sign-off holds scan_en constant in both modes, so its setup paths into every scan enable pin
# are never timed there. Left in, they were the flow's worst 1,300 endpoints, which the setup
# repair after global routing could not fix, and it stopped before reaching the AXI4-Lite
# paths that sign-off then missed by 0.39 ns (run signoff-3).
set_false_path -setup -from [get_ports scan_en]

