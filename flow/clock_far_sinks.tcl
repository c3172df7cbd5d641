# FAR CLOCK SINKS
# The tree builder can hang a single register straight on a branch buffer far away. In the
# partition odd_coefficient[15] sits 266 um from its buffer, and the clock edge at its pin read
# 113 ps in one routing and 186 ps in another against the 150 ps limit at typical. Every
# register clock pin more than CRB_FAR_SINK_DISTANCE um from its driver gets a
# CRB_FAR_SINK_CELL buffer of its own beside it, ahead of timing repair.
proc crb_far_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit $::env(CRB_FAR_SINK_DISTANCE)
  set cell $::env(CRB_FAR_SINK_CELL)
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $limit} {
        lappend sinks [list [$iterm getInst] $distance [$box xMax] [$box yMin] [[$driver getInst] getName]]
      }
    }
  }

  set added 0
  foreach sink [lsort -index 1 -real -decreasing $sinks] {
    lassign $sink inst distance x y driver
    set name clock_far_sink_$added
    insert_buffer -buffer_cell $cell -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    puts [format "crb far sinks: %s was %.1f um from %s, %s added beside it" [$inst getName] $distance $driver $name]
    incr added
  }
  puts "crb far sinks: $added buffers added"
  if {$added > 0} {
    detailed_placement
  }
}
crb_far_sinks
