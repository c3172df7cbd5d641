source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CRB_PART_STAGE)] ? $::env(CRB_PART_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# SUMMARY
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, hold tns %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# CLOCK TREE
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_min_period
