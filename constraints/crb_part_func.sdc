# CLOCK
create_clock -name clk_core -period 7.142 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# Functional mode holds both scan controls low, so the clock gates follow their enables and
# the reset synchronizers drive the registers.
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
# The raw reset is asynchronous and reaches only the synchronizer's first stage here, so it
# gets a bound in place of a port budget.
set_max_delay -ignore_clock_latency 2.0 -from [get_ports rst_n]
# A metastable first stage is resolved by the second one, so the bound has no hold side.
set_false_path -hold -from [get_ports rst_n]
