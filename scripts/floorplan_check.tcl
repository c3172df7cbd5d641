read_db $::env(CRB_PART_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set halo $::env(CRB_PART_MACRO_HALO)

# UTILIZATION
# The bar is the target, 52% of the core not covered by macros, on any stage's database.
set utilization_bar 0.52
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 free core), with macros %.1f%%" \
  [expr {100 * $utilization}] $cell_area [expr {$core_area - $macro_area}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$utilization > $utilization_bar} {
  fail [format "utilization %.1f%% is above the bar of %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_bar}]]
}

# MACRO PLACES AND PIN EDGES
# The pin edge is read from the placed pin shapes, so it holds for any orientation.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set below 0
  set above 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lindex [$iterm getAvgXY] 2] < $middle} {
      incr below
    } else {
      incr above
    }
  }
  return [expr {$below > $above ? "south" : "north"}]
}

set expected {
  RM_IHPSG13_1P_256x64_c2_bm_bist *even* south north west
  RM_IHPSG13_1P_256x64_c2_bm_bist *odd* north south west
  RM_IHPSG13_2P_256x16_c2_bm_bist *even* south middle west
  RM_IHPSG13_2P_256x16_c2_bm_bist *odd* north middle west
}
array set history {}
foreach {master pattern edge band side} $expected {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$master $pattern: [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  set place "[$inst getName] [$inst getOrient] at ([format %.2f $left], [format %.2f $bottom]), pins [pin_edge $inst]"
  puts "macro $place"
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$place: status [$inst getPlacementStatus], not fixed"
  }
  if {[pin_edge $inst] ne $edge} {
    fail "$place: pins must face $edge"
  }
  if {$left < $core_left - 0.01 || $right > $core_right + 0.01 || $bottom < $core_bottom - 0.01 || $top > $core_top + 0.01} {
    fail "$place: outside the core"
  }
  if {$side eq "west" && abs($left - $core_left) > 0.01} {
    fail "$place: not on the west edge of the core"
  }
  if {$side eq "east" && abs($right - $core_right) > 1.0} {
    fail "$place: not on the east edge of the core"
  }
  if {$band eq "north" && abs($top - $core_top) > 0.01} {
    fail "$place: not on the north edge of the core"
  }
  if {$band eq "south" && abs($bottom - $core_bottom) > 0.01} {
    fail "$place: not on the south edge of the core"
  }
  if {$band eq "middle"} {
    set history([string trim $pattern *]) [list $bottom $top]
  }
}
if {[info exists history(even)] && [info exists history(odd)]} {
  if {[lindex $history(even) 0] < [lindex $history(odd) 1]} {
    fail "the even history bank must lie above the odd one"
  }
}

# KEEP-OUTS
# No cell may reach into a macro or its halo. A hundredth of a micron allows for rounding.
foreach inst $macros {
  set box [$inst getBBox]
  set keep_left [expr {[um [$box xMin]] - $halo + 0.01}]
  set keep_right [expr {[um [$box xMax]] + $halo - 0.01}]
  set keep_bottom [expr {[um [$box yMin]] - $halo + 0.01}]
  set keep_top [expr {[um [$box yMax]] + $halo - 0.01}]
  set intruders 0
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMax]] > $keep_left && [um [$cell_box xMin]] < $keep_right &&
        [um [$cell_box yMax]] > $keep_bottom && [um [$cell_box yMin]] < $keep_top} {
      incr intruders
      if {$intruders <= 3} {
        puts "  [$cell getName] inside the halo of [$inst getName]"
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside the $halo um halo of [$inst getName]"
  }
}

# PIN SIDES
# Column bus and dither sign leave on the south edge, everything else on the north edge, both
# in the east part beyond the coefficient banks.
set east_part [expr {$core_left + [um [[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth]]}]
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [expr {[string match col_* $name] || $name eq "dither_sign" ? "south" : "north"}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "$name has no pin shape"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set at_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
      if {!$at_edge || [um [expr {([$box xMin] + [$box xMax]) / 2}]] < $east_part} {
        incr misplaced
        puts "  $name at ([um [$box xMin]], [um [$box yMin]]) is not on the east part of the $edge edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
        fail "$name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$misplaced > 0} {
  fail "$misplaced pin shapes off their edge"
}

# ROUTING LAYERS
set top_layer [[$block getTech] findLayer Metal5]
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not Metal5"
}
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_codes && [[$decoder getLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal nets routed above Metal5"
}

# SCAN CHAINS
# A chain runs from scan_in[i] through scan inputs (SCD) of scan flops, buffers and lock-up
# latches to scan_out[i]. Every scan flop must sit on exactly one chain.
# Hold repair puts buffers and delay cells on the chains.
proc is_repeater {master} {
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]}]
}

# A flop output can also feed functional buffers, so scan inputs and lock-up latches are
# taken first and a buffer is followed only when it leads on to one.
proc next_stage {net {depth 0}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      return [list $inst Q]
    }
    if {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
      return [list $inst Q]
    }
    if {[is_repeater $master]} {
      lappend buffers $inst
    }
  }
  if {$depth < 4} {
    foreach buffer $buffers {
      set out [[$buffer findITerm X] getNet]
      if {$out ne "NULL" && [set stage [next_stage $out [expr {$depth + 1}]]] ne {}} {
        return $stage
      }
    }
  }
  return {}
}

proc reaches_port {net name {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [reaches_port $out $name [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
if {[llength $scan_flops] == 0} {
  puts "scan: no scan flops in this database, chains not checked"
} else {
  set on_chain {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {[set stage [next_stage $net]] ne {}} {
      lassign $stage inst output
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr length
        lappend on_chain [$inst getName]
        set last [$inst getName]
      }
      set net [[$inst findITerm $output] getNet]
      if {$net eq "NULL" || $length > [llength $scan_flops]} {
        break
      }
    }
    set ends [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    puts "scan chain $chain: $length flops, last $last"
    if {!$ends} {
      fail "scan chain $chain does not end on scan_out\[$chain\]"
    }
    if {[string match *first_stage* $last]} {
      fail "scan chain $chain ends on a synchronizer's first stage ($last)"
    }
  }
  set unchained [expr {[llength $scan_flops] - [llength [lsort -unique $on_chain]]}]
  if {$unchained != 0 || [llength $on_chain] != [llength [lsort -unique $on_chain]]} {
    fail "$unchained scan flops on no chain, or flops on two chains"
  }
}

# SPARES
source [file join [file dirname [info script]] spare_count.tcl]

# VERDICT
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
