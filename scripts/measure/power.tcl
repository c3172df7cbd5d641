set run $::env(MEASURE_RUN)

if {[catch {
  source [file dirname [info script]]/session.tcl

  # ACTIVITY
  set activity $::env(MEASURE_ACTIVITY)
  if {![file readable $activity]} { error "cannot read $activity" }
  if {[file extension $activity] eq ".saif"} {
    read_saif -scope $::env(MEASURE_SCOPE) $activity
  } else {
    read_vcd -scope $::env(MEASURE_SCOPE) $activity
  }

  # A scope that misses the design leaves most pins at the default activity, which would
  # give a figure of no meaning, so a low annotation count stops the run.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  set annotated 0
  set missing 0
  foreach line [split $annotation \n] {
    if {[regexp {^unannotated\s+(\d+)} $line -> count]} {
      set missing $count
    } elseif {[regexp {^\S+\s+(\d+)$} $line -> count]} {
      incr annotated $count
    }
  }
  if {$annotated == 0 || $missing > 0.05 * ($annotated + $missing)} {
    error "activity annotates $annotated pins and misses $missing"
  }

  # STANDARD-CELL POWER
  # The SRAMs are the Macro group and are left out of the figure.
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  puts $report
  set groups 0
  set cell_watts 0.0
  foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      set cell_watts [expr {$cell_watts + $watts}]
      incr groups
    }
  }
  if {$groups != 3} { error "report_power gave $groups of its three cell groups" }
  set cell_mw [expr {$cell_watts * 1e3}]
  puts [format "FIGURE %s_cell_power_mw %.4f" $run $cell_mw]

  # IDLE AGAINST LOAD
  if {$run eq "idle"} {
    set load_mw $::env(MEASURE_LOAD_MW)
    if {![string is double -strict $load_mw] || $load_mw <= 0} { error "no full-load figure" }
    set ratio [expr {$cell_mw / $load_mw}]
    puts [format "FIGURE idle_power_ratio %.4f" $ratio]
    if {$ratio > 0.15} {
      puts [format "POWER FAIL: idle is %.1f%% of full load, limit 15%%" [expr {100 * $ratio}]]
      exit 1
    }
    puts [format "POWER PASS: idle is %.1f%% of full load, limit 15%%" [expr {100 * $ratio}]]
  }
} message]} {
  puts "ERROR: $message"
  puts "POWER FAIL: the $run figure could not be computed"
  exit 1
}
exit 0
