# CORE CLOCK
create_clock -name clk_core -period 7.142 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# CONFIGURATION CLOCK
# clk_cfg comes from the same generator as clk_core and rises on every second core edge, so
# it is defined edge-aligned and left related to clk_core. Crossings are timed as single-cycle
# paths between the nearest edges.
create_clock -name clk_cfg -period 14.284 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# MODE
# Functional mode holds both scan controls low, so the root multiplexers pass clk_core and
# clk_cfg, the clock gates follow their enables and the reset synchronizers drive the logic.
set_case_analysis 0 [get_ports test_mode]
if {![info exists scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# SCAN LOCK-UP LATCHES
# The lock-up latches between the top's chain segments and the partition chains carry the
# chains in shift mode alone. With scan_en at 0 every scan flop takes its functional input, so
# nothing captures what a latch holds, and its half-cycle paths into the partitions' scan
# inputs are false in this mode. make measure-flat checks it on the layout: every path from a
# latch ends at a scan data input, and every scan enable is 0 here. Only the paths within
# clk_core are taken out, so the latches' crossings between the clocks keep their bound. The
# flow leaves scan_en free and keeps these paths, and before layout there is no latch.
if {![info exists scan_enable_free] && [llength [get_pins -quiet scan_lockup_*/Q]] > 0} {
  set_false_path -from [get_clocks clk_core] -through [get_pins scan_lockup_*/Q] -to [get_clocks clk_core]
}

# PORTS
set core_port_clock clk_core
set cfg_port_clock clk_cfg
# The flow reads copies of this file from its results folder, so the port file is looked
# up beside the original when it is not beside the copy.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir crb_top_ports.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir crb_top_ports.sdc]

# RESETS
# Both raw resets are asynchronous and reach only the first stage of a synchronizer. The
# partitions take the core reset from the synchronizer through the tap registers. The bound
# keeps each first stage within one core cycle of its port.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_core_n rst_cfg_n}]
# A metastable first stage is resolved by the second one, so the bound has no hold side.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# SCAN PORTS
set_input_delay {*}$core_outside -max 3.6 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_outside -max 3.6 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[*]]
