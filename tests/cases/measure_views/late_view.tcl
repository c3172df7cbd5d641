source scripts/measure/session.tcl
set out $::env(MEASURE_VIEW_OUT)

# RIGHT VIEW
# Written from the exported netlist and parasitics with the partition's view settings, so
# that the check passes it. The flow's own view cannot serve as the base while it fails.
source scripts/measure/view_boundary.tcl
apply_view_boundary crb_part all $corner
write_timing_model -library_name crb_part_$corner $out/crb_part_right.lib

# LATE OUTPUTS
# Every clock-to-output delay table gets 0.2 ns. Transitions and checks stay as written.
set input [open $out/crb_part_right.lib r]
set output [open $out/crb_part_late.lib w]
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
  error "no clock-to-output table in $out/crb_part_right.lib"
}
puts "late view: $changed tables moved by 0.2 ns in $out/crb_part_late.lib"
