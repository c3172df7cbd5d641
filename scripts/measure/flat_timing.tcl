set failures 0
set mode $::env(MEASURE_MODE)

proc verdict {name value {where ""}} {
  puts [format "FIGURE %s %.3f" $name $value]
  set word [expr {$value < 0 ? "FAIL" : "PASS"}]
  puts [string trimright [format "%s %s %.3f %s" $word $name $value $where]]
  if {$word eq "FAIL"} { incr ::failures }
}

# One list per path end, kept as values, since the timer frees its path ends on the next
# search: slack, check, launching and capturing clock, startpoint, endpoint, kind of endpoint,
# and the clear and preset pins of the endpoint's cell.
proc path_records {ends} {
  set records {}
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set endpoint [get_property $end endpoint]
    set clears {}
    if {[get_property $endpoint is_port]} {
      set kind "output port"
    } else {
      set cell [get_cells -of_objects $endpoint]
      switch -glob [get_property $cell ref_name] {
        RM_IHPSG13_* { set kind "SRAM input" }
        *lgcp* { set kind "clock-gate enable" }
        sg13g2_*df* - sg13g2_dl[hl]* { set kind "register data pin" }
        default { set kind "other ([get_property $cell ref_name])" }
      }
      foreach pin [get_pins -quiet -of_objects $cell -filter "name == RESET_B || name == SET_B"] {
        lappend clears [get_full_name $pin]
      }
    }
    lappend records [list [sta::time_sta_ui [$end slack]] [$end check_role] \
      [expr {$launch eq "NULL" ? "" : [get_name $launch]}] \
      [expr {$capture eq "NULL" ? "" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name $endpoint] $kind $clears]
  }
  return $records
}

proc show_paths {ends format} {
  set options [list -format $format -fields {input_pins fanout cap slew}]
  sta::parse_report_path_options report_checks options full 0
  sta::report_path_ends $ends
}

# Worst path end between two clocks, of any check.
proc crossing {from to side} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {$ends eq ""} { error "no $side path from $from to $to" }
  return [lindex [path_records [list [lindex $ends 0]]] 0]
}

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

  # CLOCK CROSSINGS
  # Only a top session in func mode has both clk_core and clk_cfg. In shift mode both trees
  # must run on clk_scan alone, which every register clock pin is held to here.
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  if {"clk_core" in $clocks && "clk_cfg" in $clocks} {
    set crossings {}
    foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
      foreach side {max min} {
        dict set crossings $from,$to,$side [crossing $from $to $side]
      }
    }
  } elseif {$design eq "crb_top"} {
    if {$clocks ne "clk_scan"} { error "clocks $clocks in $mode mode, neither clk_core with clk_cfg nor clk_scan alone" }
    # Spare registers have their clock pin tied off.
    set clocked 0
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
      set names {}
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
      set names [lsort -unique $names]
      if {$names eq ""} {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} { error "[get_full_name $pin] has no clock in $mode mode" }
        incr unclocked
      } elseif {$names eq "clk_scan"} {
        incr clocked
      } else {
        error "[get_full_name $pin] is clocked by {$names} in $mode mode"
      }
    }
    puts "NOTE clk_core and clk_cfg trees both run on clk_scan in $mode mode ($clocked register clock\
      pins on clk_scan, $unclocked tied off), so no path crosses between them and no offset is measured"
  } else {
    puts "NOTE the partition alone has [join $clocks {, }] only, so no path crosses between clk_core and clk_cfg"
  }

  # LOCK-UP LATCHES
  # The functional constraints take every path from a lock-up latch as false. That holds if
  # each such path ends at a scan data input (SCD) or at a scan output, which the shift
  # session checks, where the paths are timed, and if every scan enable is 0 in func mode,
  # which the func session checks.
  if {$design eq "crb_top"} {
    set latches [get_cells -quiet scan_lockup_* -filter "ref_name == sg13g2_dllrq_1"]
    if {$latches eq ""} { error "no lock-up latch found" }
    set wrong {}
    set count 0
    if {$mode eq "shift"} {
      foreach latch $latches {
        set ends {}
        foreach path [find_timing_paths -from $latch -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
          lappend ends [get_full_name [get_property $path endpoint]]
        }
        if {$ends eq ""} { lappend wrong "[get_full_name $latch] reaches no endpoint" }
        foreach end $ends {
          if {[string match */SCD $end] || [string match scan_out* $end]} {
            incr count
          } else {
            lappend wrong "[get_full_name $latch] reaches $end"
          }
        }
      }
      set what "[llength $latches] lock-up latches reach $count scan data inputs and scan outputs alone"
    } else {
      foreach pin [get_pins -hierarchical */SCE] {
        if {[sta::pin_sim_logic_value $pin] ne "0"} {
          lappend wrong "[get_full_name $pin] is not held at 0"
        } else {
          incr count
        }
      }
      if {$count == 0} { lappend wrong "no scan enable pin found" }
      set what "$count scan enable pins are held at 0"
    }
    foreach line [lrange $wrong 0 9] { puts "lock-up latch: $line" }
    if {$wrong ne ""} {
      puts "FAIL scan_lockup_${tag}: [llength $wrong] findings against the false path from the lock-up latches"
      incr failures
    } else {
      puts "PASS scan_lockup_${tag}: $what"
    }
  }

  # RESET ASSERTION
  # OpenSTA times no path through an asynchronous clear or preset pin until its arcs are
  # enabled. The paths that start at a reset register and run through a clear pin to a
  # data pin, an SRAM input, a clock-gate enable or an output are timed here. Recovery and
  # removal end at the clear pin and are timed with the ordinary paths above.
  set sta_preset_clear_arcs_enabled 1
  sta::find_timing -full_update

  # Registers without a reset have their clear pin tied off, which the timer holds constant.
  set clear_pins {}
  foreach name {RESET_B SET_B} {
    set driven 0
    set tied 0
    foreach pin [get_pins -quiet -hierarchical */$name] {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr tied
      } else {
        lappend clear_pins $pin
        incr driven
      }
    }
    puts "reset assertion: $driven $name pins driven, $tied tied off"
  }
  if {$clear_pins eq ""} { error "no clear or preset pin is driven" }

  # An endpoint whose own register is cleared from the same startpoint is held in reset when
  # it captures, so its slack cannot change its value. Such endpoints are counted apart, and
  # the figure without them is given as well. The recovery path to each clear pin names the
  # startpoint that clears it.
  foreach {check side} {setup max hold min} {
    # After an earlier search, a search through pins can return no path at all in this
    # OpenSTA unless the arrivals are invalidated first.
    sta::arrivals_invalid
    set ends [find_timing_paths -through $clear_pins -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set timed {}
    set cleared_from {}
    foreach end $ends {
      if {[$end check_role] in {recovery removal}} {
        dict set cleared_from [get_full_name [get_property $end endpoint]] \
          [get_full_name [get_property $end startpoint]]
      } else {
        lappend timed $end
      }
    }
    # Every driven clear pin ends a recovery and a removal path, so a search that returned
    # fewer was cut short.
    if {[dict size $cleared_from] != [llength $clear_pins]} {
      error "the $check search through the clear pins returned [dict size $cleared_from] of\
        [llength $clear_pins] recovery or removal ends"
    }
    set records [path_records $timed]
    set name reset_${check}_wns_${tag}_ns
    if {$records eq ""} {
      puts "FAIL $name: no $check path through a clear or preset pin was timed"
      incr failures
      continue
    }

    # Endpoints by kind
    # In func mode nothing reads scan_out, which carries the last register of a chain for the
    # shift mode, so its reset assertion paths are listed apart and left out of the verdict.
    # In shift mode the synchronizers are bypassed and these paths start at the raw resets.
    set kinds {}
    set free {}
    set judged {}
    foreach record $records {
      lassign $record slack role launch capture startpoint endpoint kind clears
      set held 0
      foreach pin $clears {
        if {[dict exists $cleared_from $pin] && [dict get $cleared_from $pin] eq $startpoint} { set held 1 }
      }
      set unread [expr {$mode eq "func" && $kind eq "output port" && [string match scan_out* $endpoint]}]
      set group [expr {$unread ? "scan output, not read in func mode" : ($held ? "$kind, held in reset" : $kind)}]
      if {![dict exists $kinds $group]} {
        dict set kinds $group [list 0 0 $slack $endpoint]
      }
      lassign [dict get $kinds $group] count negative
      dict set kinds $group [lreplace [dict get $kinds $group] 0 1 [incr count] \
        [expr {$slack < 0 ? $negative + 1 : $negative}]]
      if {!$unread} { lappend judged $record }
      if {!$held && !$unread} { lappend free $record }
    }
    puts "reset assertion $check: [llength $records] endpoints"
    puts [format "  %-36s %9s %9s %9s  %s" "endpoint" "count" "negative" "worst" "at"]
    dict for {group values} $kinds {
      lassign $values count negative worst endpoint
      puts [format "  %-36s %9d %9d %9.3f  %s" $group $count $negative $worst $endpoint]
    }

    if {$judged eq ""} { error "every reset assertion $check path ends at a scan output" }
    set worst [lindex $judged 0]
    verdict $name [lindex $worst 0] "at [lindex $worst 5] ([lindex $worst 1], [lindex $worst 2] to\
      [lindex $worst 3], from [lindex $worst 4])"
    if {$free eq ""} {
      puts "reset assertion $check: every endpoint is held in reset by its own startpoint"
    } else {
      set worst [lindex $free 0]
      verdict reset_${check}_free_wns_${tag}_ns [lindex $worst 0] "at [lindex $worst 5] ([lindex $worst 6],\
        [lindex $worst 2] to [lindex $worst 3], from [lindex $worst 4])"
    }
    show_paths [lrange $timed 0 9] end
    show_paths [list [lindex $timed 0]] full
  }

  # OFFSET BETWEEN THE CONFIGURATION AND CORE CLOCKS
  # A late clk_cfg by d adds d to core->cfg setup and cfg->core hold slack and takes it from
  # core->cfg hold and cfg->core setup, so each way the offset is held by two slacks. The
  # figures are given with the reset assertion paths, from the search after their arcs were
  # enabled, and as ordinary ones, from the search before.
  if {[info exists crossings]} {
    foreach {from to short} {clk_core clk_cfg core_cfg clk_cfg clk_core cfg_core} {
      foreach {check side} {setup max hold min} {
        set ordinary [dict get $crossings $from,$to,$side]
        set all [crossing $from $to $side]
        if {[lindex $all 0] > [lindex $ordinary 0] + 0.0005} {
          error "the $from to $to $check slack rose from [lindex $ordinary 0] to [lindex $all 0] with the clear arcs"
        }
        # An endpoint keeps only its worst path in the search above, which may come from the
        # other clock, so the reset assertion paths of each pair are searched again, and checked
        # against the slack found with the arcs.
        sta::arrivals_invalid
        set reset_worst ""
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -through $clear_pins \
                       -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
          if {[$end check_role] ni {recovery removal}} {
            set reset_worst [lindex [path_records [list $end]] 0]
            break
          }
        }
        if {$reset_worst eq ""} {
          puts "reset assertion $from to $to $check: no path"
        } else {
          set binds [expr {[lindex $reset_worst 0] <= [lindex $ordinary 0] ? "binds" : "does not bind"}]
          puts [format "reset assertion %s to %s %s: worst %.3f at %s (%s), from %s, %s" $from $to $check \
            [lindex $reset_worst 0] [lindex $reset_worst 5] [lindex $reset_worst 6] [lindex $reset_worst 4] $binds]
        }
        # The figures come from the crossing search with the arcs enabled. The search through
        # the clear pins alone only says whether those paths bind, and OpenSTA can return a
        # different path there when an endpoint's worst path starts at the other clock.
        if {[lindex $all 0] < [lindex $ordinary 0] - 0.0005 &&
            ($reset_worst eq "" || abs([lindex $reset_worst 0] - [lindex $all 0]) > 0.0005)} {
          puts "NOTE the $from to $to $check search through the clear pins does not give the crossing\
            search's worst path to [lindex $all 5] ([lindex $all 0] ns)"
        }
        set crossing_slack($short,$check) [lindex $all 0]
        set ordinary_slack($short,$check) [lindex $ordinary 0]
        verdict ${short}_${check}_${tag}_ns [lindex $all 0] "at [lindex $all 5]\
          ([lindex $all 1], from [lindex $all 4])"
        verdict ${short}_${check}_ordinary_${tag}_ns [lindex $ordinary 0] "at [lindex $ordinary 5]\
          ([lindex $ordinary 1], from [lindex $ordinary 4])"
      }
    }
    verdict offset_late_${tag}_ns [expr {min($crossing_slack(core_cfg,hold), $crossing_slack(cfg_core,setup))}] \
      "(clk_cfg after clk_core)"
    verdict offset_early_${tag}_ns [expr {min($crossing_slack(core_cfg,setup), $crossing_slack(cfg_core,hold))}] \
      "(clk_cfg before clk_core)"
    verdict offset_late_ordinary_${tag}_ns [expr {min($ordinary_slack(core_cfg,hold), $ordinary_slack(cfg_core,setup))}] \
      "(clk_cfg after clk_core, without the reset assertion paths)"
    verdict offset_early_ordinary_${tag}_ns [expr {min($ordinary_slack(core_cfg,setup), $ordinary_slack(cfg_core,hold))}] \
      "(clk_cfg before clk_core, without the reset assertion paths)"
  }
} message]} {
  puts "ERROR: $message"
  puts "FLAT TIMING FAIL: $mode at $::env(MEASURE_CORNER) could not be timed"
  exit 1
}

if {$failures > 0} {
  puts "FLAT TIMING FAIL: $mode at $corner has negative slack or an untimed reset assertion"
  exit 1
}
puts "FLAT TIMING PASS: $mode at $corner"
exit 0
