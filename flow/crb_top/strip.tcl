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
# Clock cells are also kept from resizing, while the enable register stays free so that
# repair can still buffer the long net into it.
proc place_fixed {inst x y {keep 1}} {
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
    $inst setDoNotTouch $keep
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
    place_fixed $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] 0
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# REGIONS
# Flat synthesis keeps module names only on registers, so each group holds the registers of
# its modules and the unnamed logic follows them. The few named multiplexers stay out,
# because the timing-driven rebuffering fails on a driver inside a region (RSZ-2008). The region's width takes the group's share
# of the unnamed logic, the growth through scan and repair, and the strip's utilization.
proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set named_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set total_area [expr {$total_area + [cell_area $inst]}]
  if {[string match u_* [$inst getName]]} {
    set named_area [expr {$named_area + [cell_area $inst]}]
  }
}
set logic_share [expr {$total_area / $named_area}]

proc make_region {name prefixes centre} {
  upvar strip_bottom strip_bottom strip_top strip_top strip_height strip_height logic_share logic_share
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || ![string match sg13g2_df* [[$inst getMaster] getName]]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + [cell_area $inst]}]
        break
      }
    }
  }
  set width [expr {$area * $logic_share * $::env(CRB_TOP_GROWTH) / $::env(CRB_TOP_STRIP_UTILIZATION) / $strip_height}]
  set left [expr {max([$core xMin] / double($dbu), $centre - $width / 2.0)}]
  set right [expr {$left + $width}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($strip_top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "crb_top region %s: %d registers, %.0f um2, x %.2f to %.2f um" $name [llength $members] $area $left $right]
  return [list $left $right]
}

# Control sits at the west end, beside the AXI4-Lite and row sync pins.
set control_prefixes {u_regs u_bridge u_sequencer u_bist u_core_reset_sync u_cfg_reset_sync}
make_region control $control_prefixes [expr {[$core xMin] / double($dbu)}]

# The output stage sits under the pixel pins at the middle of the north edge.
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
lassign [make_region output {u_output} $centre] output_left output_right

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

set gate [output_gate]
place_fixed $gate [expr {$centre - [[$gate getMaster] getWidth] / 2.0 / $dbu}] [expr {$strip_bottom + $strip_height / 2.0}]
place_beside $gate [enable_cells $gate]
[[$gate findITerm GATE] getNet] setDoNotTouch 1

foreach port {clk_core clk_cfg} {
  set mux [root_mux $port]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  place_fixed $mux [expr {[$core xMin] / double($dbu)}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
}
