set failures 0
proc figure {name value {limit ""}} {
  puts [format "FIGURE %s %.3f" $name $value]
  if {$limit ne ""} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s %s %.3f, limit %.3f" $verdict $name $value $limit]
    if {$verdict eq "FAIL"} { incr ::failures }
  }
}

# Every register arrival is taken at the late side without derates, so skew is the tree's own
# spread and not the spread between the early and late derates.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || $time < -1e6 || $time > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [list [get_full_name $pin] $time]
  }
  if {$times eq ""} { error "no register clock pins" }
  return [lsort -real -index 1 $times]
}

proc spread {name times limit} {
  set first [lindex $times 0]
  set last [lindex $times end]
  puts [format "%s: %d pins, earliest %.3f at %s, latest %.3f at %s" $name [llength $times] \
    [lindex $first 1] [lindex $first 0] [lindex $last 1] [lindex $last 0]]
  figure $name [expr {[lindex $last 1] - [lindex $first 1]}] $limit
}


# CLOCK TRANSITION
# The worst transition at any input pin of the clock network (tree buffers, clock gates, and
# register and SRAM clock pins), with the cell that drives that pin's net, for the pins of one
# level. The bound is derived in the clock plan: the library's delay tables are dense up to an
# input transition of 0.6408 ns and the next point is 1.263 ns, and a tenth of the 7.142 ns
# clk_core period is 0.714 ns, so clock edges stay within 0.64 ns at every corner.
set transition_bound 0.64
proc clock_transition {level pins} {
  set worst -1.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no transition at [get_full_name $pin]" }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} { error "no clock network pin found for $level" }
  set driver ""
  foreach pin [get_fanin -to $worst_pin -flat -pin_levels 1] {
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      set driver $pin
    }
  }
  if {$driver eq ""} { error "no driver found for [get_full_name $worst_pin]" }
  set driver_cell [expr {[get_property $driver is_port] ? "port" :
    [get_property [get_cells -of_objects $driver] ref_name]}]
  puts [format "%s clock transition: %.3f ns at %s, %d pins, driven by %s (%s)" $level $worst \
    [get_full_name $worst_pin] [llength $pins] [get_full_name $driver] $driver_cell]
  figure clock_transition_${level}_ns $worst $::transition_bound
}

# The input pins of the clock network, which every clock of the mode reaches as a clock.
proc clock_network_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"
        && [get_property $pin clocks] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

if {[catch {
  source [file dirname [info script]]/session.tcl
  unset_timing_derate

  # CORE REGISTERS
  # Latches are left out. The only ones on clk_core are the scan lockup latches, which
  # matter in shift mode alone.
  if {[llength [all_registers -clock_pins -fall_clock clk_core -edge_triggered]] > 0} {
    error "registers on the falling edge of clk_core are not measured"
  }
  set registers [arrivals [all_registers -clock_pins -rise_clock clk_core -edge_triggered]]

  if {$design eq "crb_part"} {
    # PARTITION ALONE
    figure part_insertion_ns [lindex $registers end 1]
    spread core_skew_part_ns $registers 0.6
    clock_transition crb_part [clock_network_pins]
  } else {
    # INSERTION AND BLOCK-WIDE SKEW
    figure core_insertion_ns [lindex $registers end 1] 5.1
    spread core_skew_block_ns $registers 0.8

    # SKEW IN EACH PARTITION
    foreach partition $partitions {
      set inside [lsearch -all -inline -index 0 -glob $registers "$partition/*"]
      spread core_skew_${partition}_ns $inside 0.6
    }

    # The top's own registers have no limit of their own. Their spread shows which side of
    # the block-wide skew they set.
    spread core_skew_top_ns [lsearch -all -inline -index 0 -not -glob $registers "u_part?/*"] ""

    # TAP ARRIVALS
    # A hierarchical pin has no arrival of its own. The earliest cell input on the partition's
    # clk_core net stands for it, which adds the same short wire in every partition.
    set taps {}
    foreach partition $partitions {
      set loads [get_pins -of_objects [get_nets $partition/clk_core] -filter "direction == input"]
      set first [lindex [arrivals $loads] 0]
      puts [format "%s tap: %.3f at %s" $partition [lindex $first 1] [lindex $first 0]]
      figure tap_arrival_${partition}_ns [lindex $first 1]
      lappend taps $first

      # The edge behind the partition's input wire, for the record. The edge at the pin is
      # held against the partition view's bounds by measure-part-pins.
      set slew [get_property [get_pins [lindex $first 0]] slew_max_rise]
      if {![string is double -strict $slew]} { error "no slew at [lindex $first 0]" }
      figure tap_slew_${partition}_ns $slew
    }
    spread tap_spread_ns [lsort -real -index 1 $taps] 0.2

    # CLOCK TRANSITION AT EACH LEVEL
    set top_pins {}
    set part_pins {}
    foreach pin [clock_network_pins] {
      if {[string match u_part?/* [get_full_name $pin]]} {
        lappend part_pins $pin
      } else {
        lappend top_pins $pin
      }
    }
    clock_transition crb_top $top_pins
    clock_transition crb_part $part_pins
  }
} message]} {
  puts "ERROR: $message"
  puts "CLOCK MEASURE FAIL: not every figure was computed"
  exit 1
}

if {$failures > 0} {
  puts "CLOCK MEASURE FAIL: figures over their limits: $failures"
  exit 1
}
puts "CLOCK MEASURE PASS"
exit 0
