# SCAN FLOPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 80 "No scan flops to stitch; scan replacement must run first."
}
foreach inst $flops {
  if {![$inst isPlaced]} {
    utl::error FLW 81 "Scan flop [$inst getName] is not placed; stitching needs a placed design."
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 82 "Scan flop [$inst getName] is already on a chain."
  }
}

# CLOCK DOMAINS
# The source of a flop's clock is traced back through buffers, inverters and clock gates to
# a port or to the first other cell (a root multiplexer at the top). Flops of one source share
# a tree, so a chain needs a lock-up latch only where its source changes.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* { set input A }
      sg13g2_inv_* { set input A; set inverted [expr {!$inverted}] }
      sg13g2_*lgcp_* { set input CLK }
      default { return [list [$inst getName] $inverted] }
    }
    set net [[$inst findITerm $input] getNet]
  }
  utl::error FLW 83 "Clock of [[$iterm getInst] getName] has no source."
}

# SHIFT UNITS
# A synchronizer's first stage may feed nothing but its second stage, so the two form one
# unit in that order and a chain never ends on the first stage. Every synchronizer module
# names that register first_stage.
set second_stage {}
foreach inst $flops {
  if {![string match *.first_stage* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set second [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$second getMaster] findMTerm D]
      || [lsearch -exact $flops $second] < 0} {
    utl::error FLW 84 "Synchronizer stage [$inst getName] does not feed exactly one scan flop."
  }
  dict set second_stage [$inst getName] $second
}

set units {}
set seconds [dict values $second_stage]
foreach inst $flops {
  if {[lsearch -exact $seconds $inst] >= 0} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage [$inst getName]]} {
    lappend members [dict get $second_stage [$inst getName]]
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $members]
}

# ORDER BY LOCATION
# Flops are taken in upright strips, west to east, alternately north-going and south-going.
# A strip width of sqrt(3A/n) for n flops spread over area A makes the step along a strip
# about equal to the mean step across it.
set xs [lmap unit $units {lindex $unit 0}]
set ys [lmap unit $units {lindex $unit 1}]
set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu}]
set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu}]
set strip [expr {sqrt(3.0 * $spread_x * $spread_y / [llength $flops])}]
set west [tcl::mathfunc::min {*}$xs]

set strips {}
foreach unit $units {
  dict lappend strips [expr {int(([lindex $unit 0] - $west) / $strip)}] $unit
}
set order {}
foreach index [lsort -integer [dict keys $strips]] {
  set sorted [lsort -integer -index 1 [dict get $strips $index]]
  if {$index % 2} {
    set sorted [lreverse $sorted]
  }
  lappend order {*}$sorted
}

# CHAIN ENDS
# Each chain starts at scan_in[i]. At the top it ends on the partition pin that scan_in[i]
# drives today, through a lock-up latch. In a partition it ends on scan_out[i].
proc follow_buffers {net} {
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

proc place_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set head [follow_buffers [$bterm getNet]]
  set partition_pin ""
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin ne ""} {
    set tail $partition_pin
  } else {
    set tail [$block findBTerm "scan_out\[$index\]"]
    if {$tail eq "NULL"} {
      utl::error FLW 85 "scan_in\[$index\] has no scan_out\[$index\] to end on."
    }
  }
  lappend chains [list $index $bterm $head $tail]
}
set chains [lsort -integer -index 0 $chains]
set chain_count [llength $chains]
if {$chain_count == 0 || $chain_count > [llength $units]} {
  utl::error FLW 86 "Found $chain_count scan_in ports for [llength $units] scan units."
}

# BALANCED CUTS
# The ordered flops are cut into equal shares. Shares go to the chains in the west-to-east
# order of their ends, so each chain ends near its partition pin.
set by_end [lsort -integer -index 1 [lmap chain $chains {
  list [lindex $chain 0] [lindex [place_of [lindex $chain 3]] 0]
}]]

set shares {}
set start 0
set count 0
for {set share 0} {$share < $chain_count} {incr share} {
  set target [expr {round([llength $flops] * ($share + 1) / double($chain_count))}]
  set end $start
  while {$end < [llength $order] && ($count + [llength [lindex $order $end 2]] <= $target
         || $end == $start || $share == $chain_count - 1)} {
    incr count [llength [lindex $order $end 2]]
    incr end
  }
  dict set shares [lindex $by_end $share 0] [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# WIRING HELPERS
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc add_lockup {name data clock location} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  set reset [odb::dbNet_create $block ${name}_reset]
  [$tie findITerm L_HI] connect $reset
  [$latch findITerm RESET_B] connect $reset
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set shifted [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $shifted
  return $shifted
}

# A flop has a reset when its RESET_B pin is driven by anything but a tie cell.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set report {}
foreach chain $chains {
  lassign $chain index bterm head tail
  set share [dict get $shares $index]

  # Turn the share so that its ends lie nearest scan_in and the chain's end.
  lassign [place_of $bterm] head_x head_y
  lassign [place_of $tail] tail_x tail_y
  lassign [lindex $share 0] first_x first_y
  lassign [lindex $share end] last_x last_y
  set kept [expr {abs($head_x - $first_x) + abs($head_y - $first_y) + abs($tail_x - $last_x) + abs($tail_y - $last_y)}]
  set turned [expr {abs($head_x - $last_x) + abs($head_y - $last_y) + abs($tail_x - $first_x) + abs($tail_y - $first_y)}]
  if {$turned < $kept} {
    set share [lreverse $share]
  }

  # Flops of one clock source stay together, in order of location, sources in order of
  # first appearance.
  set groups {}
  foreach unit $share {
    set source [clock_source [[lindex $unit 2 0] findITerm CLK]]
    dict lappend groups $source $unit
  }

  # A chain that ended on a flop without a reset left scan_out unknown after reset. The unit
  # nearest the end whose last flop has a reset is moved to the end, with its group last.
  set closing ""
  foreach source [lreverse [dict keys $groups]] {
    set members [dict get $groups $source]
    for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
      if {[has_reset [lindex $members $position 2 end]]} {
        set closing $source
        break
      }
    }
    if {$closing ne ""} {
      break
    }
  }
  if {$closing eq ""} {
    utl::error FLW 88 "Chain $index has no flop with a reset to end on."
  }
  set unit [lindex $members $position]
  set members [lreplace $members $position $position]
  lappend members $unit
  dict unset groups $closing
  dict set groups $closing $members
  foreach source [dict keys $groups] {
    set flat {}
    foreach unit [dict get $groups $source] {
      lappend flat {*}[lindex $unit 2]
    }
    dict set groups $source $flat
  }

  set net $head
  set length 0
  set lockups 0
  set wire 0
  set previous [place_of $bterm]
  set last ""
  foreach source [dict keys $groups] {
    if {$last ne ""} {
      set net [add_lockup scan_lockup_${index}_$lockups $net [[$last findITerm CLK] getNet] [$last getLocation]]
      incr lockups
    }
    foreach inst [dict get $groups $source] {
      [$inst findITerm SCD] connect $net
      [$inst findITerm SCE] connect $scan_enable
      set here [$inst getLocation]
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set previous $here
      set net [output_net $inst Q]
      set last $inst
      incr length
    }
  }

  # The partition's chain is clocked later than the top's flops, behind its tap gate and its
  # own tree. The lock-up latch is open while the clock is low, so it holds the shifted bit
  # through the high phase and the partition's flops capture the bit from the cycle before.
  if {[string match *dbITerm* $tail]} {
    $tail disconnect
    set net [add_lockup scan_lockup_${index}_$lockups $net [[$last findITerm CLK] getNet] [$last getLocation]]
    incr lockups
    $tail connect $net
  } else {
    set old [$tail getNet]
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        utl::error FLW 87 "[$tail getName] is driven by [$inst getName], not by the RTL's tie."
      }
      odb::dbInst_destroy $inst
    }
    $tail disconnect
    odb::dbNet_destroy $old
    $tail connect $net
  }
  set wire [expr {$wire + abs($tail_x - [lindex $previous 0]) + abs($tail_y - [lindex $previous 1])}]
  lappend report [format "chain %d: %d flops, %d lock-up latches, %.0f um, %s to %s, last flop %s" $index \
    $length $lockups [expr {$wire / double($dbu)}] [$bterm getName] \
    [expr {[string match *dbITerm* $tail] ? "[[$tail getInst] getName]/[[$tail getMTerm] getName]" : [$tail getName]}] \
    [$last getName]]
}

# REPORT
puts "scan: [llength $flops] flops in $chain_count chains, strips of [format %.1f [expr {$strip / $dbu}]] um"
foreach line $report {
  puts "scan $line"
}
if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
  set channel [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
  puts $channel [join $report \n]
  close $channel
}
