# SIGN-OFF RC CORNERS
# The platform's layer values are nominal, while sign-off times the slow corner with 12% more
# wire capacitance and the fast corner with 12% less. A scan input that the repair left at
# +0.24 ns on nominal wires read -0.027 ns in sign-off, so the repairs after the tree and
# after global routing see the same corners, at both levels: hold repair then reads the fast
# corner with its own RC corner.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl r]
set rc_lines [split [read $rc_file] \n]
close $rc_file

# METAL5 CAPACITANCE
# CRB_RC_CALIBRATED lists layer and capacitance pairs that replace the platform's value. The
# top sets Metal5 to the value below; the partition keeps the platform's values.
# The platform gives Metal5 0.086 fF/um. On the routed top of run signoff-4, 306 nets routed
# mostly on Metal5 extracted at 0.221 fF/um (median; 0.156 to 0.261 from the tenth to the
# ninetieth percentile), and the long Metal5 nets read 2.8 to 3.0 times their global-route
# estimate, while Metal2 to Metal4 read within their estimates. The repair after global
# routing then saw an AXI4-Lite address net of 648 um at 0.056 pF that extracted at 0.168 pF,
# and setup that it read as met missed by 0.33 ns once routed. The repairs use the median.
set rc_calibrated [expr {[info exists ::env(CRB_RC_CALIBRATED)] ? $::env(CRB_RC_CALIBRATED) : ""}]
set calibrated_lines {}
foreach line $rc_lines {
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+(.*)-capacitance\s+(\S+)\s*$} $line -> layer options capacitance]
      && [dict exists $rc_calibrated $layer]} {
    set line "set_layer_rc -layer $layer $options-capacitance [dict get $rc_calibrated $layer]"
    set_layer_rc -layer $layer {*}$options -capacitance [dict get $rc_calibrated $layer]
    dict unset rc_calibrated $layer
  }
  lappend calibrated_lines $line
}
if {[dict size $rc_calibrated] > 0} {
  error "no platform capacitance found for [dict keys $rc_calibrated] in $::env(PLATFORM_DIR)/setRC.tcl"
}
set rc_lines $calibrated_lines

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

# CLEAR ARCS
# Reset assertion is timed through the clear and preset pins, which OpenSTA leaves untimed by
# default. The repairs then see the paths from each reset synchronizer or reset register
# through the registers that it clears, which missed setup at slow by up to 1.9 ns when left to themselves.
set ::sta_preset_clear_arcs_enabled 1
