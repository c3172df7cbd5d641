# CLOCK
create_clock -name clk_core -period 7.142 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# Functional mode holds both scan controls low, so the clock gates follow their enables and
# the reset register drives the registers.
set_case_analysis 0 [get_ports test_mode]
if {![info exists scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORTS
set port_clock clk_core
# The flow reads copies of this file from its results folder, so the port file is looked
# up beside the original when it is not beside the copy.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir crb_part_ports.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir crb_part_ports.sdc]

# RESET
# rst_n comes from a tap register of the top's core reset synchronizer and reaches only the
# partition's reset register, so it has the budget of the other north inputs.
set_input_delay {*}$outside -max 3.9 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
