set level $::env(MEASURE_VIEW_LEVEL)
set mode $::env(MEASURE_VIEW_MODE)
set side $::env(MEASURE_VIEW_SIDE)
set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_VIEW_OUT)
set tag [string map {crb_ "" _all ""} ${level}_$mode]_$corner
set classes {output_max output_min input_setup input_hold through_max through_min}

# A view written from the exported parasitics reads within 3 ps of the flat netlist, so 30 ps
# leaves room for table interpolation and another extraction run. It stays below the 50 ps
# hold uncertainty, which a view's error must not use up.
set tolerance 0.030

# Where a view differs from flat timing it must be pessimistic: later for a maximum arrival,
# earlier for a minimum, tighter for a check. The output tables are indexed at 1 and 23.4 fF
# around the 20 fF port load, and linear interpolation between them reads up to 5 ps early,
# so optimism within the resolution counts as agreement.
set pessimistic {output_max 1 output_min -1 input_setup 1 input_hold 1 through_max 1 through_min -1}
set resolution 0.010

# A figure that is known to miss stands in signoff/pending under its own name, with the
# largest value that is accepted and its cause. It is printed as open up to that value, and a
# row whose figure passes fails the check.
set open_rows {}
set pending_file [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  signoff pending]
if {[file exists $pending_file]} {
  set stream [open $pending_file r]
  foreach line [split [read $stream] \n] {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {![string match view_* $key]} { continue }
    set accepted [lindex $words 1]
    if {![string is double -strict $accepted]} {
      error "signoff/pending row $key gives no accepted value"
    }
    dict set open_rows $key $accepted
  }
  close $stream
}

# BOUNDARY CONDITIONS
# Both sides are constrained as the level's views are written. Outputs are read at the load
# of the top's port constraints.
source [file join [file dirname [file normalize [info script]]] view_boundary.tcl]
set clock_periods [dict get $view_clocks $level $mode]
set output_load 0.020

proc apply_boundary {} {
  global level mode corner output_load
  apply_view_boundary $level $mode $corner
  set_load $output_load [all_outputs]
}

# Outputs are read off every arrival at the port, one per launching clock and edge. Arrivals
# hold the launching edge's time, which is taken off.
proc output_figures {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach vertex [[sta::get_port_pin $port] vertices] {
      foreach side {max min} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} {
              $paths finish
              error "unclocked arrival at output $name: [$path tag]"
            }
            set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set time [expr {([$path arrival] - $launch) * 1e9}]
            set key [list $name output_$side $clock]
            if {[dict exists $found $key]} {
              set time [tcl::mathfunc::$side $time [dict get $found $key]]
            }
            dict set found $key $time
          }
          $paths finish
        }
      }
    }
  }
  return $found
}

# An input's setup and hold requirement is taken from its worst path to each capturing clock.
# The data delay runs from the port, so the launching cycle drops out.
proc input_figures {inputs} {
  set found {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 5 -endpoint_path_count 1]
      foreach end $ends {
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        # An end without a capturing clock (a pin that case analysis or an antenna diode
        # leaves at the end of the reset bound) gives the view no arc.
        set capture [get_property $end endpoint_clock]
        if {$capture eq "NULL" || $capture eq ""} { continue }
        set clock [get_name $capture]
        if {[$end is_output_delay]} {
          set key [list $name through_$side $clock]
          set value $delay
        } else {
          set key [list $name input_$check $clock]
          set latency [expr {[$end target_clk_delay] * 1e9}]
          # The reset bound ignores clock latency, so its requirement is the data delay plus
          # setup. An arc that has the latency taken off would pass the bound that much early.
          if {[$end is_path_delay]} {
            set latency 0.0
          }
          set margin [expr {[$end margin] * 1e9}]
          if {$check eq "setup"} {
            set value [expr {$delay - $latency + $margin}]
          } else {
            set value [expr {$latency + $margin - $delay}]
          }
        }
        set worst [expr {[lindex $key 1] eq "through_min" ? "min" : "max"}]
        if {[dict exists $found $key]} {
          set value [tcl::mathfunc::$worst $value [dict get $found $key]]
        }
        dict set found $key $value
      }
    }
  }
  return $found
}

proc write_figures {file figures} {
  global level mode corner clock_periods
  set stream [open $file.new w]
  puts $stream "level $level mode $mode corner $corner"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in [dict keys $clock_periods]} {
      puts $stream "$name clock - -"
      continue
    }
    set lines 0
    dict for {key value} $figures {
      if {[lindex $key 0] eq $name} {
        puts $stream [format "%s %s %s %.4f" {*}$key $value]
        incr lines
      }
    }
    if {$lines == 0} {
      puts $stream "$name none - -"
    }
  }
  close $stream
  file rename -force $file.new $file
}

# Every line must parse, so that a cut or foreign file is never read as agreement.
proc read_figures {file} {
  global level mode corner classes
  if {![file readable $file]} { error "cannot read $file" }
  set stream [open $file r]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {[lindex $lines 0] ne "level $level mode $mode corner $corner"} {
    error "$file holds [lindex $lines 0], not level $level mode $mode corner $corner"
  }
  set figures {}
  set kinds {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 4} { error "unparsed line in $file: $line" }
    lassign $line port class clock value
    if {$class in {clock none}} {
      dict set kinds $port $class
    } elseif {$class in $classes && [string is double -strict $value]} {
      dict set figures [list $port $class $clock] $value
      dict set kinds $port timed
    } else {
      error "unparsed line in $file: $line"
    }
  }
  return [list $kinds $figures]
}

# WRAPPER
# The view's cell is linked under a netlist of its own ports, so that the same commands
# constrain both sessions.
proc write_wrapper {file cell} {
  set ports {}
  set declarations {}
  set connections {}
  set members [$cell liberty_port_iterator]
  while {[$members has_next]} {
    set port [$members next]
    set name [$port name]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      error "port $name of the view is $direction"
    }
    set range ""
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      set first [$bits next]
      set last $first
      while {[$bits has_next]} { set last [$bits next] }
      $bits finish
      regexp {\[(\d+)\]$} [$first name] -> high
      regexp {\[(\d+)\]$} [$last name] -> low
      set range "\[$high:$low\] "
    }
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $members finish
  set stream [open $file w]
  puts $stream "module [$cell name]_view ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  [$cell name] u_view ("
  puts $stream [join $connections ",\n"]
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream
}

if {[catch {
  if {$side eq "flat"} {
    # FLAT NETLIST
    file delete $out/view_${tag}_flat.txt
    source [file dirname [info script]]/session.tcl
    if {$design ne $level} { error "session linked $design, not $level" }
  } else {
    # VIEW
    # The late view times the maximum arrivals and the early view the minimum ones, as a
    # timer reads a pair of libraries (read_liberty -max and -min).
    set view $::env(MEASURE_VIEW_LIB)
    set early_view $::env(MEASURE_VIEW_EARLY_LIB)
    foreach file [list $view $early_view] {
      if {![file readable $file]} { error "cannot read $file" }
    }
    read_liberty -max $view
    read_liberty -min $early_view
    set cell [sta::find_liberty_cell $level]
    if {$cell eq "NULL" || $cell eq ""} { error "$view holds no cell $level" }
    write_wrapper $out/view_${tag}_wrapper.v $cell
    read_verilog $out/view_${tag}_wrapper.v
    link_design ${level}_view
  }

  # CLOCK TO OUTPUT
  apply_boundary
  set_output_delay 0 -clock [lindex $clock_periods 0] [all_outputs]
  set figures [output_figures]

  # SETUP AND HOLD
  # Inputs are launched by the first clock, and every capturing clock is reached from it.
  set inputs [delete_from_list [all_inputs] [get_ports [dict keys $clock_periods]]]
  set_input_delay 0 -clock [lindex $clock_periods 0] $inputs
  set figures [dict merge $figures [input_figures $inputs]]
  write_figures $out/view_${tag}_$side.txt $figures
} message]} {
  puts "ERROR: $message"
  puts "VIEW CHECK FAIL: $level $mode at $corner could not be measured on the $side side"
  exit 1
}

if {$side eq "flat"} {
  puts "FLAT FIGURES $level $mode at $corner: $out/view_${tag}_flat.txt"
  exit 0
}

if {[catch {
  lassign [read_figures $out/view_${tag}_flat.txt] flat_kinds flat
  lassign [read_figures $out/view_${tag}_view.txt] view_kinds view
} message]} {
  puts "ERROR: $message"
  puts "VIEW CHECK FAIL: $level $mode at $corner could not be compared"
  exit 1
}

# DIFFERENCES BY BUS
# A bus gets one row per class and clock, with its worst bit. A bit that is timed on one
# side only is counted as missing and fails.
set rows {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
  lassign $key port class clock
  set row [list [regsub {\[\d+\]$} $port ""] $class $clock]
  if {![dict exists $rows $row]} {
    dict set rows $row {bits 0 missing 0 port "" flat - view - difference ""}
  }
  dict set rows $row bits [expr {[dict get $rows $row bits] + 1}]
  set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
  set view_value [expr {[dict exists $view $key] ? [dict get $view $key] : "none"}]
  if {"none" in [list $flat_value $view_value]} {
    dict set rows $row missing [expr {[dict get $rows $row missing] + 1}]
    if {[dict get $rows $row difference] ne ""} { continue }
    set difference ""
  } else {
    set difference [expr {$view_value - $flat_value}]
    set worst [dict get $rows $row difference]
    if {$worst ne "" && abs($difference) <= abs($worst)} { continue }
  }
  dict set rows $row port $port
  dict set rows $row flat $flat_value
  dict set rows $row view $view_value
  dict set rows $row difference $difference
}

# Clock ports and ports without a timing figure are listed on their own rows.
set others {}
foreach port [lsort -unique [concat [dict keys $flat_kinds] [dict keys $view_kinds]]] {
  set kinds [list [expr {[dict exists $flat_kinds $port] ? [dict get $flat_kinds $port] : "absent"}] \
    [expr {[dict exists $view_kinds $port] ? [dict get $view_kinds $port] : "absent"}]]
  if {$kinds eq {timed timed}} {
    continue
  }
  set bus [regsub {\[\d+\]$} $port ""]
  dict lappend others [list $bus {*}$kinds] $port
}

puts [format "\n%s %s at %s, view minus flat in ns, tolerance %.3f" $level $mode $corner $tolerance]
set format "%-16s %-12s %-8s %5s %-18s %9s %9s %9s %s"
puts [format $format port class clock bits "worst bit" flat view diff ""]
set worst_by_class {}
set optimism_by_class {}
set failures 0
foreach class $classes {
  foreach row [lsort -index 0 [dict keys $rows]] {
    set fields [dict get $rows $row]
    lassign $row bus row_class clock
    if {$row_class ne $class} { continue }
    set difference [dict get $fields difference]
    set note ""
    if {[dict get $fields missing] > 0} {
      set note "[dict get $fields missing] bits timed on one side only"
      incr failures
    }
    set shown {}
    foreach value [list [dict get $fields flat] [dict get $fields view] $difference] {
      if {[string is double -strict $value]} {
        set value [format %.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]]
      } elseif {$value eq ""} {
        set value -
      }
      lappend shown $value
    }
    puts [format $format $bus $class $clock [dict get $fields bits] [dict get $fields port] {*}$shown $note]
    if {$difference ne "" && (![dict exists $worst_by_class $class] ||
        abs($difference) > abs([dict get $worst_by_class $class]))} {
      dict set worst_by_class $class $difference
    }
    if {$difference ne ""} {
      set optimism [expr {-[dict get $pessimistic $class] * $difference}]
      if {![dict exists $optimism_by_class $class] || $optimism > [dict get $optimism_by_class $class]} {
        dict set optimism_by_class $class $optimism
      }
    }
  }
}
foreach row [lsort -index 0 [dict keys $others]] {
  set ports [dict get $others $row]
  lassign $row bus flat_kind view_kind
  set class [expr {$flat_kind eq "clock" || $view_kind eq "clock" ? "clock" : "no arc"}]
  set note "flat $flat_kind, view $view_kind"
  # The view's supply pins are absent from the flat netlist and carry no arc, so a port
  # on one side only fails only when the other side times it.
  if {"timed" in [list $flat_kind $view_kind] || "clock" in [list $flat_kind $view_kind] && $flat_kind ne $view_kind} {
    append note ", mismatch"
    incr failures
  }
  puts [format $format $bus $class - [llength $ports] [lindex $ports 0] - - - $note]
}

# FIGURES AND VERDICT
proc verdict {name value met limit} {
  global open_rows failures
  puts [format "FIGURE %s %.3f" $name $value]
  set listed [dict exists $open_rows $name]
  if {$met && $listed} {
    puts [format "FAIL %s %.3f, %s, but listed as open in signoff/pending" $name $value $limit]
    incr failures
  } elseif {$met} {
    puts [format "PASS %s %.3f, %s" $name $value $limit]
  } elseif {$listed && $value <= [dict get $open_rows $name]} {
    puts [format "OPEN %s %.3f, %s, listed in signoff/pending up to %.3f" $name $value $limit \
      [dict get $open_rows $name]]
  } elseif {$listed} {
    puts [format "FAIL %s %.3f, %s, above %.3f listed in signoff/pending" $name $value $limit \
      [dict get $open_rows $name]]
    incr failures
  } else {
    puts [format "FAIL %s %.3f, %s" $name $value $limit]
    incr failures
  }
}

puts ""
foreach class $classes {
  if {![dict exists $worst_by_class $class]} {
    if {[string match through_* $class]} { continue }
    puts "FAIL view_${tag}_${class}_ns: no port compared"
    incr failures
    continue
  }
  set difference [dict get $worst_by_class $class]
  if {abs($difference) < 0.0005} { set difference 0.0 }
  verdict view_${tag}_${class}_ns $difference [expr {abs($difference) <= $tolerance}] \
    [format "tolerance %.3f" $tolerance]
  set optimism [expr {max(0.0, [dict get $optimism_by_class $class])}]
  if {$optimism < 0.0005} { set optimism 0.0 }
  verdict view_${tag}_${class}_optimism_ns $optimism [expr {$optimism <= $resolution}] \
    [format "resolution %.3f" $resolution]
}
if {$failures > 0} {
  puts "VIEW CHECK FAIL: $level $mode at $corner, view [file tail $::env(MEASURE_VIEW_LIB)]"
  exit 1
}
puts "VIEW CHECK PASS: $level $mode at $corner, view [file tail $::env(MEASURE_VIEW_LIB)]"
exit 0
