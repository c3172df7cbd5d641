set sdc $::env(HANDOFF_CHECK_SDC)
if {![regexp {^(crb_part|crb_top)_(func|shift)_((slow|typ|fast)_\w+)\.sdc$} [file tail $sdc] -> level mode corner role]} {
  puts "HANDOFF SDC CHECK FAIL cannot tell level, mode and corner from [file tail $sdc]"
  exit 1
}
set handoff $::env(HANDOFF_DIR)
set reports $::env(SIGNOFF_DIR)/$level/timing/$mode/$corner
set report_json $::env(SIGNOFF_DIR)/$level/report.json
set tolerance 0.005
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

# Runs one loading step with its messages captured. Every warning fails the check, since an
# unknown file, object or command would leave a constraint out without stopping the session.
proc step {script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp {^Warning} $line]} { fail $line }
  }
  if {$status} { error $message }
  return $text
}

# Worst slack of each path group in a report_checks report. A slack line outside a group or a
# group without one cannot be read.
proc group_slacks {text source} {
  set found {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^Path Group: (.+)$} $line -> group]} {
      set group [string trim $group]
      if {[dict exists $found $group]} continue
      dict set found $group ""
    } elseif {[regexp {slack} $line]} {
      if {![regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        error "$source: cannot read '$line'"
      }
      if {$group eq ""} { error "$source: slack outside a path group" }
      set worst [dict get $found $group]
      if {$worst eq "" || $slack < $worst} { dict set found $group $slack }
    }
  }
  dict for {group slack} $found {
    if {$slack eq ""} { error "$source: no slack in group $group" }
  }
  if {![dict size $found]} { error "$source: no path group" }
  return $found
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

if {[catch {
  # LIBRARIES
  # The cell libraries that the sign-off timing reads, the kit's SRAM libraries, and at the
  # top the partition's hand-off view, through which the sign-off times the partitions.
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $role]
  set libraries [list $::env(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$corner.lib]
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  if {$level eq "crb_top"} {
    lappend libraries $handoff/crb_part/crb_part_$role.lib
  }
  foreach library $libraries {
    step [list read_liberty $library]
  }

  # NETLIST, CONSTRAINTS AND PARASITICS
  step [list read_verilog $handoff/$level/$level.v]
  step [list link_design $level]
  step [list read_sdc $sdc]
  step [list read_spef $handoff/$level/${level}_$corner.spef]
  set annotation [step {report_parasitic_annotation}]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
  }
  if {$partial > 0} { fail "$partial nets have only part of their parasitics" }

  # ANALYSIS
  # The settings of the sign-off timing session.
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # ENDPOINTS
  # A port delay left out takes its port's paths out of timing, which the worst slacks alone
  # may not show. The sign-off run lists every endpoint that it timed, one line each.
  set facts [read_text $reports/sta.tsv]
  foreach side {max min} {
    set signoff [regexp -all -line "^slack\t$side\t" $facts]
    if {!$signoff} { error "$reports/sta.tsv: no endpoint of $side" }
    set ours [llength [sta::find_timing_paths -path_delay $side -group_path_count 10000000]]
    puts "ENDPOINTS $level $mode $corner $side: sign-off $signoff, hand-off $ours"
    if {$ours != $signoff} { fail "$ours endpoints timed for $side, sign-off timed $signoff" }
  }

  # SLACKS
  set figures {}
  foreach {side word} {max setup min hold} {
    set signoff_text [read_text $reports/$word.rpt]
    set signoff [group_slacks $signoff_text $reports/$word.rpt]
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 1 -digits 6
    set ours [group_slacks [sta::redirect_string_end] "hand-off $word"]
    foreach group [lsort -unique [concat [dict keys $signoff] [dict keys $ours]]] {
      set reference [expr {[dict exists $signoff $group] ? [dict get $signoff $group] : ""}]
      set slack [expr {[dict exists $ours $group] ? [dict get $ours $group] : ""}]
      lappend figures [list $word $group $reference $slack]
    }

    # The run's own figure for the whole mode and corner.
    set key ${word}_slack_${mode}_${corner}_ns
    if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" [read_text $report_json] -> reference]} {
      set reference ""
    }
    set worst ""
    dict for {group slack} $ours {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend figures [list $word "all (report.json)" $reference $worst]
  }

  # COMPARISON
  foreach row $figures {
    lassign $row word group reference slack
    if {$reference eq "" || $slack eq ""} {
      set diff missing
      fail "$word $group: no figure on the [expr {$reference eq "" ? "sign-off" : "hand-off"}] side"
    } else {
      set diff [expr {$slack - $reference}]
      if {abs($diff) > $tolerance} { fail "$word $group differs by [format %.4f $diff] ns" }
      set diff [format %.1f [expr {abs($diff) < 0.00005 ? 0.0 : $diff * 1000}]]
    }
    puts [format "ROW %-8s %-6s %-16s %-6s %-20s %10s %10s %8s" $level $mode $corner $word \
      [string map {" " _} $group] $reference $slack $diff]
  }
} message]} {
  fail "error: $message"
}

if {[llength $failures]} {
  puts "HANDOFF SDC CHECK FAIL $level $mode $corner ([llength $failures] failures)"
  exit 1
}
puts "HANDOFF SDC CHECK PASS $level $mode $corner"
