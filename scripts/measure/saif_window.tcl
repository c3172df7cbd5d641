# Verilator counts the time before $dumpvars as a 0 on every net and keeps it in DURATION, so
# a window that opens late would read as a lower activity. This copy keeps only the design's
# instance and takes the opening time off DURATION and off every T0.
lassign $argv source target instance start
if {![string is wideinteger -strict $start]} { error "no opening time for the window of $source" }

set input [open $source]
set output [open $target w]
set header 1
set inside 0
set depth 0
set nets 0
set duration 0
set skip -1
set dropped 0

while {[gets $input line] >= 0} {
  # HEADER
  if {$header && [regexp {^\s*\(INSTANCE } $line]} {
    set header 0
  }
  if {$header} {
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      set line "(DURATION [expr {$duration - $start}])"
    }
    puts $output $line
    continue
  }

  # DESIGN INSTANCE
  if {!$inside} {
    if {![regexp "^\\s*\\(INSTANCE $instance\$" $line]} { continue }
    set inside 1
  }
  set before $depth
  incr depth [expr {[string length $line] - [string length [string map {( {}} $line]]}]
  incr depth [expr {[string length [string map {) {}} $line]] - [string length $line]}]

  # Verilator can dump an unnamed primitive inside a cell model ($unnamedudp1), a name that
  # read_saif rejects. It holds only the model's own nets, so it is left out.
  if {$skip < 0 && [regexp {^\s*\(INSTANCE \$} $line]} {
    set skip $before
    incr dropped
  }
  if {$skip >= 0} {
    if {$depth <= $skip} { set skip -1 }
    continue
  }

  if {[regexp {^(.*\(T0 )(\d+)(\).*)$} $line -> head zero tail]} {
    if {$zero < $start} { error "a net left 0 before the window opened: $line" }
    set line "$head[expr {$zero - $start}]$tail"
    incr nets
  }
  puts $output $line
  if {$depth == 0} { break }
}
close $input

if {$duration <= $start} { error "no DURATION after the window's opening at $start ps" }
if {!$inside || $depth != 0 || $nets == 0} { error "no complete instance $instance in $source" }
puts $output ")"
close $output
puts "$nets nets of $instance, window of [expr {$duration - $start}] ps, $dropped unnamed instances left out"
