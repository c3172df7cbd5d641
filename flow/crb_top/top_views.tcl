set corner $::env(MEASURE_CORNER)
set mode $::env(CRB_VIEW_MODE)
set views $::env(CRB_TOP_VIEWS)
file mkdir $views

# FLAT DESIGN
# The hand-off views are written from the top and the four partition netlists with their
# own parasitics, one corner and one mode a session, so that no partition view sits inside
# them. With several corners loaded, every view gets the slow corner's clock-to-output.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/measure/session.tcl
source $root/scripts/measure/view_boundary.tcl
apply_view_boundary crb_top $mode $corner

# TIMING VIEW
write_timing_model -library_name crb_top_${mode}_$corner $views/crb_top_${mode}_$corner.lib
