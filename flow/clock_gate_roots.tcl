# CLOCK GATE ROOTS
# No clock gate drives a long wire. The kit's integrated clock gates (the only cells with a
# GCLK output) are found by query on the built tree. Where a load of a gate's output lies more
# than CRB_GATE_ROOT_DISTANCE um from the gate, a CRB_GATE_ROOT_CELL buffer beside the gate
# takes over the whole net: the gate then drives a few um of wire and the buffer, the first
# stage of the tree, drives the wire to the tree's root. Both levels source this after the
# tree is built, ahead of any balancing and timing repair.
proc crb_gate_roots {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit $::env(CRB_GATE_ROOT_DISTANCE)
  set cell $::env(CRB_GATE_ROOT_CELL)
  set gates 0
  set added 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    incr gates
    set net [$output getNet]
    set box [$inst getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set farthest 0.0
    set far_load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load_box [[$iterm getInst] getBBox]
      set x [expr {([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu}]
      set y [expr {([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu}]
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set far_load [$iterm getName]
      }
    }
    if {$farthest <= $limit} {
      puts [format "crb gate roots: %s drives %s at %.1f um, kept" [$inst getName] $far_load $farthest]
      continue
    }
    set name clock_gate_root_$added
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "crb gate roots: %s drove %s at %.1f um, %s added beside it" [$inst getName] \
      $far_load $farthest $name]
    incr added
  }
  if {$gates == 0} {
    utl::error FLW 81 "No clock gate found: no instance has a GCLK output."
  }
  puts "crb gate roots: $gates gates, $added buffers added"
  if {$added > 0} {
    detailed_placement
  }
}
crb_gate_roots
