# Every datapath clock gate drives its net with a 1 ns edge, as the output stage's gate did in
# release 1.1, so the worst clock transition is over the bound of the clock plan.
foreach gate [get_cells -hierarchical *u_datapath_gate.u_gate] {
  set_assigned_transition 1.0 [get_pins [get_full_name $gate]/GCLK]
}
