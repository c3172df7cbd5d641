# Every datapath clock gate is made 1 ns slower than its tables, so the skew in a partition
# is over its limit.
foreach gate [get_cells -hierarchical *u_datapath_gate.u_gate] {
  set name [get_full_name $gate]
  set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 1.0
}
