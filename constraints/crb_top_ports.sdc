# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_port_clock]
set cfg_outside [at_mean_arrival $cfg_port_clock]

# COLUMN BUS AND DITHER SIGN
set column_inputs [get_ports {col_valid[*] col_data[*]}]
set column_outputs [get_ports {col_req[*] col_sel[*] dither_sign[*]}]
set_input_delay {*}$core_outside -max 3.2 $column_inputs
set_input_delay {*}$core_outside -min 0.0 $column_inputs
set_output_delay {*}$core_outside -max 3.0 $column_outputs
set_output_delay {*}$core_outside -min 0.0 $column_outputs

# ROW SYNC
set_input_delay {*}$core_outside -max 3.6 [get_ports {row_sync row_first}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {row_sync row_first}]

# PIXELS
set_output_delay {*}$core_outside -max 3.6 [get_ports pix_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_*]

# AXI4-LITE
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 7.8 $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 7.8 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs
