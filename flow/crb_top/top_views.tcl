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
# The early view is written after the late one, in a session that reads the early copies of
# the cell library (CRB_EARLY_LIB_DIR), and keeps the late view's lines apart from the
# clock-to-output and through tables (scripts/measure/early_view.tcl).
set view $views/crb_top_${mode}_$corner.lib
if {[info exists ::env(CRB_EARLY_LIB_DIR)] && $::env(CRB_EARLY_LIB_DIR) ne ""} {
  if {![file readable $view]} {
    error "the early view needs the late view $view first"
  }
  set early $views/crb_top_${mode}_${corner}_early
  write_timing_model -library_name crb_top_${mode}_${corner}_early $early.written
  set merged [early_view_merge $view $early.written $early.lib crb_top_${mode}_${corner}_early]
  file delete $early.written
  puts "Early view: $merged clock-to-output and through tables from the early session."
} else {
  write_timing_model -library_name crb_top_${mode}_$corner $view
}
