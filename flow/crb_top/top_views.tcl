set corner $::env(CRB_VIEW_CORNER)
set views $::env(CRB_TOP_VIEWS)
file mkdir $views

# DESIGN AND ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every view
# gets the slow corner's clock-to-output.
read_db $::env(RESULTS_DIR)/6_final.odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The functional constraints are read without their drivers and loads. write_timing_model
# counts an input's driver into every arc that starts there, the clock ports' included, and
# adds the port load to every output table, while the receiving design brings its own.
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename set_load ""
proc set_load {args} {}
set ::clock_tree_built 1
source $::env(CRB_TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
write_timing_model -library_name crb_top_$corner $views/crb_top_$corner.lib

if {$corner ne "typ"} {
  exit
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/crb_top.lef
