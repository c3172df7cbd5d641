# Each level's Liberty view is written and checked under these conditions. The partition's
# view keeps the functional and the scan arcs, since its pins carry both. The top gets one
# view per mode, with its mode's case analysis and clocks.
set view_edges [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  flow crb_top part_edges.tcl]
set view_clocks {
  crb_part {all {clk_core 7.142}}
  crb_top {func {clk_core 7.142 clk_cfg 14.284} shift {clk_scan 40.0}}
}

proc apply_view_boundary {level mode corner {propagated 1} {early 0}} {
  global view_clocks view_edges
  set clocks [dict get $view_clocks $level $mode]
  foreach {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]

  # PARTITION EDGES
  # Setup and hold arcs are scalar, so each input is written with the slowest and fastest
  # edge that the top delivers to it (make part-edges). Setup then takes the slow data edge
  # and the fast clock edge, hold the reverse. An early view takes its clock-to-output arcs
  # from the fastest edges alone.
  if {$level eq "crb_part"} {
    source $view_edges
    set bounded {}
    dict for {port range} [dict get $part_pin_edges $corner] {
      set pins [get_ports -quiet $port]
      if {$pins eq ""} {
        set pins [get_ports -quiet "$port\[*\]"]
      }
      if {$pins eq ""} {
        error "edge bound for $port, which $level does not have"
      }
      set_input_transition -min [lindex $range 0] $pins
      set_input_transition -max [lindex $range [expr {$early ? 0 : 1}]] $pins
      lappend bounded {*}[lmap pin $pins { get_full_name $pin }]
    }
    foreach port [lmap pin [all_inputs] { get_full_name $pin }] {
      if {$port ni $bounded && $port ni {VDD VSS}} {
        error "input $port of $level has no edge bound"
      }
    }
    return
  }

  # TOP MODES
  # The chip brings its own clock edges and drivers, so the top's ports get ideal edges. The
  # raw resets' bound ignores clock latency, which no Liberty arc can hold, so it stays in
  # the constraints and the functional view times the resets to their synchronizers.
  set_input_transition 0 [get_ports [dict keys $clocks]]
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
  } else {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}
