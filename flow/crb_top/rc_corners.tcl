# SIGN-OFF RC CORNERS
# The platform's layer values are nominal, while sign-off times the slow corner with 12% more
# wire capacitance and the fast corner with 12% less. A scan input that the repair left at
# +0.24 ns on nominal wires read -0.027 ns in sign-off, so the repairs after the tree and
# after global routing see the same corners.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl r]
set rc_lines [split [read $rc_file] \n]
close $rc_file
set rc_scaled 0
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)\s*$} $line -> command options capacitance]} {
      continue
    }
    $command {*}$options -capacitance [expr {$capacitance * $scale}] -corner $corner
    incr rc_scaled
  }
}
if {$rc_scaled == 0} {
  error "no layer capacitance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "RC corners: $rc_scaled layer values scaled for slow and fast"
