# LATE VIEW PAIR
# Copies of a level's late and early views (MEASURE_VIEW_BASE.lib and
# MEASURE_VIEW_BASE_early.lib) in which every clock-to-output delay table gets 0.2 ns.
# Transitions and checks stay as written.
set out $::env(MEASURE_VIEW_OUT)
set base $::env(MEASURE_VIEW_BASE)

proc late_copy {from to} {
  set input [open $from r]
  set output [open $to w]
  set clocked 0
  set table ""
  set changed 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*(\w+)\(template_\d+\)} $line -> name]} {
      set table $name
    } elseif {$clocked && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + 0.2}]}] ,]$tail
      incr changed
    }
    puts $output $line
  }
  close $input
  close $output
  if {$changed == 0} {
    error "no clock-to-output table in $from"
  }
  puts "late view: $changed tables moved by 0.2 ns in $to"
}

late_copy $base.lib $out/crb_part_late.lib
late_copy ${base}_early.lib $out/crb_part_late_early.lib

# SINGLE VIEW
# The late view standing in for its own early view, as one view per corner was handed off
# before early views: its earliest outputs carry the late clock and must read optimistic.
file copy -force $base.lib $out/crb_part_single.lib
file copy -force $base.lib $out/crb_part_single_early.lib
puts "single view: $base.lib as both late and early view"
