# CLOCK
# The test controller drives the scan clock into the same pin as the core clock.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# MODE
# Shift mode holds both scan controls high, so every clock gate is open and rst_n reaches
# the registers through the reset bypass.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORTS
set port_clock clk_scan
# The flow reads copies of this file from its results folder, so the port file is looked
# up beside the original when it is not beside the copy.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir crb_part_ports.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir crb_part_ports.sdc]

# RESET
set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
