set failures 0
set mode $::env(MEASURE_MODE)

if {[catch {
  source [file dirname [info script]]/session.tcl
  set tag ${mode}_$corner

  # SLACK
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      error "no $check path was timed"
    }
    puts [format "FIGURE %s_wns_%s_ns %.3f" $check $tag $worst]
    puts [format "FIGURE %s_tns_%s_ns %.3f" $check $tag $total]
    if {$worst < 0} {
      puts [format "FAIL %s_wns_%s_ns %.3f" $check $tag $worst]
      incr failures
    } else {
      puts [format "PASS %s_wns_%s_ns %.3f" $check $tag $worst]
    }
  }

  # WORST PATHS
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -fields {fanout cap slew}
  report_checks -path_delay min -fields {fanout cap slew}
} message]} {
  puts "ERROR: $message"
  puts "FLAT TIMING FAIL: $mode at $::env(MEASURE_CORNER) could not be timed"
  exit 1
}

if {$failures > 0} {
  puts "FLAT TIMING FAIL: $mode at $corner has negative slack"
  exit 1
}
puts "FLAT TIMING PASS: $mode at $corner"
exit 0
