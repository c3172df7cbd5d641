# ANTENNA MARGIN
# The flow's repair after global routing holds each net to the ratio of 200 on the global
# routes. The detailed router's own layer changes then left long tap nets (coef_addr and
# coef_wdata, up to 950 um of Metal3) over it, and five rounds of the repair after detailed
# routing cleared one net and broke another each time (run top-final-5). The repair runs again
# here with a margin of 30%, as the global routes stand before the detailed router reads them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
