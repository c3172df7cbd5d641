set corner $::env(CRB_ECO_CORNER)
set mode $::env(CRB_ECO_MODE)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# ECO DATABASE, ONE MODE AND CORNER
# The sign-off run's own parasitics of the corner, and the partition through its late view.
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $root/build/crb_part/views/crb_part_$corner.lib
read_db $::env(CRB_ECO_ODB)
read_spef $::env(CRB_ECO_SIGNOFF)/parasitics/$cell_corner.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "parasitics of the ECO database read only in part: $annotation"
}
set ::clock_tree_built 1
read_sdc $root/constraints/crb_top_$mode.sdc

# NEW PATHS
# Every path through a net that the patch made, setup at slow and hold at fast.
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set block [ord::get_db_block]
set count 0
foreach net [lsort [lmap net [$block getNets] {$net getName}]] {
  if {![string match eco_* $net]} {
    continue
  }
  set paths [find_timing_paths -through [get_nets $net] -path_delay $path_delay]
  if {[llength $paths] == 0} {
    puts [format "ECO PATH %-6s %-5s %-20s no timed path" $mode $corner $net]
    continue
  }
  set path [lindex $paths 0]
  puts [format "ECO PATH %-6s %-5s %-20s %8.3f  %s -> %s" $mode $corner $net [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr count
}
if {$count == 0} {
  error "no net of the patch is timed"
}
