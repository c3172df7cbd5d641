source $::env(CRB_TOP_FLOW)/frame.tcl
source $::env(CRB_TOP_FLOW)/clock_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set part_height [expr {[[[partition_inst 0] getMaster] getHeight] / double($dbu)}]
set strip_bottom [expr {[lindex [partition_origin 0] 1] + $part_height + $::env(CRB_TOP_HALO)}]
set strip_top [expr {[$core yMax] / double($dbu)}]
set strip_height [expr {$strip_top - $strip_bottom}]

# Snap a point to the site grid of the row that holds it and place a cell there for good.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  utl::error FLW 70 "No row under [$inst getName] at [expr {$x / $dbu}] [expr {$y / $dbu}]."
}

# Place the enable flop and its inverter in a line east of a gate.
proc place_beside {gate cells} {
  lassign [$gate getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  foreach inst $cells {
    place_fixed $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# CLOCK CELLS
# Each tap gate stands on the first row above its partition's clock pin, with its enable
# register beside it. The root multiplexers stand at the west edge beside their clock pins.
foreach index {0 1 2 3} {
  set part [partition_inst $index]
  set iterm [$part findITerm clk_core]
  set pin_box [$iterm getBBox]
  set gate [clock_gate_of $iterm]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu - [[$gate getMaster] getWidth] / 2.0 / $dbu}]
  place_fixed $gate $x [expr {$strip_bottom + 1.89}]
  place_beside $gate [enable_cells $gate]
  [[$gate findITerm GATE] getNet] setDoNotTouch 1
}

# The output gate stands in the middle of the strip under the pixel pins.
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set gate [output_gate]
place_fixed $gate [expr {$centre - [[$gate getMaster] getWidth] / 2.0 / $dbu}] [expr {$strip_bottom + $strip_height / 2.0}]
place_beside $gate [enable_cells $gate]
[[$gate findITerm GATE] getNet] setDoNotTouch 1

foreach port {clk_core clk_cfg} {
  set mux [root_mux $port]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  place_fixed $mux [expr {[$core xMin] / double($dbu)}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
}
