# SCAN CLOCK
# The test controller drives clk_scan, and the root multiplexers put it on both the core and
# the configuration tree.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# MODE
# Shift mode holds both scan controls high, so every clock gate is open and the raw resets
# reach the registers through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORTS
set core_port_clock clk_scan
set cfg_port_clock clk_scan
# The flow reads copies of this file from its results folder, so the port file is looked
# up beside the original when it is not beside the copy.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir crb_top_ports.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir crb_top_ports.sdc]

# RESETS AND SCAN CHAINS
set test_inputs [get_ports {rst_core_n rst_cfg_n scan_in[*]}]
set_input_delay {*}$core_outside -max 10.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[*]]
