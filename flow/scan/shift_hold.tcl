source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT MODE
# The flow's constraints time the functional mode, in which the raw resets have no hold
# check, so the shift-only paths are repaired here with the shift constraints on the built tree.
set ::clock_tree_built 1
load_design 4_cts.odb 4_cts_shift.sdc
source $::env(CRB_RC_CORNERS)
estimate_parasitics -placement
report_worst_slack -min -digits 3

# HOLD REPAIR
# The top's shift repair keeps a wider margin (CRB_SHIFT_HOLD_MARGIN): the input hold path of
# row_sync at fast lost 0.10 ns from this estimate to sign-off and missed by 6 ps.
if {[info exists ::env(CRB_SHIFT_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(CRB_SHIFT_HOLD_MARGIN)
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $::env(RESULTS_DIR)/4_cts.odb
