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
set outside [at_mean_arrival $port_clock]

# COLUMN BUS AND DITHER SIGN
set south_inputs [get_ports {col_valid col_data[*]}]
set south_outputs [get_ports {col_req col_sel[*] dither_sign}]
set_input_delay {*}$outside -max 3.6 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 3.4 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# NORTH INTERFACE
set north_inputs [get_ports {row_* coef_* bist_* scan_in[*] scan_en} -filter "direction == input"]
set north_outputs [get_ports {row_* pix_* coef_* bist_* scan_out[*]} -filter "direction == output"]
set_input_delay {*}$outside -max 3.9 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 3.9 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs
