# SETTINGS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every cluster holds the same mix, and each spare gets a tie cell of its own, so that an ECO
# can free one spare's inputs without touching the others.
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_buf_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_dfrbpq_1 2
}
set tie_master [$db findMaster sg13g2_tielo]

# REGIONS
source [file join [file dirname [info script]] spare_tiles.tcl]

# The point on a row nearest to (x, y), within the box when one is given.
proc nearest_row_point {x y {box {}}} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set left [$row_box xMin]
    set right [$row_box xMax]
    set row_y [$row_box yMin]
    if {$box ne {}} {
      lassign $box box_left box_bottom box_right box_top
      if {$row_y < $box_bottom || $row_y >= $box_top || $right <= $box_left || $left >= $box_right} {
        continue
      }
      set left [expr {max($left, $box_left)}]
      set right [expr {min($right, $box_right)}]
    }
    set point_x [expr {min(max($x, $left), $right)}]
    set distance [expr {abs($point_x - $x) + abs($row_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $point_x $row_y]
    }
  }
  return [lrange $best 1 2]
}

set sites {}
foreach tile [spare_tiles] {
  lassign $tile name left bottom right top
  set middle_x [expr {($left + $right) / 2}]
  set middle_y [expr {($bottom + $top) / 2}]
  lappend sites $name [nearest_row_point $middle_x $middle_y [list $left $bottom $right $top]]
}

# Control logic that a late change is most likely to touch gets a cluster of its own at the
# mean place of its cells.
foreach pattern $::env(CRB_SPARE_MODULES) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${pattern}*" [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 90 "No placed cell matches the spare module $pattern."
  }
  lappend sites [string map {. _} $pattern] [nearest_row_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# CLUSTERS
# Inputs are tied low and outputs stay open. A tie net must not share its cell's name, or the
# written netlist and SPEF name two objects alike. The tree builder stops on a dont_touch flop
# (ODB-0370), so flops are left free. Their clock pin is on a tie net, never on a clock.
set spares 0
set held {}
foreach {region site} $sites {
  lassign $site x y
  set index 0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set name spare_${region}_$index
      set spare [odb::dbInst_create $block $master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set net [odb::dbNet_create $block ${name}_low]
      [$tie findITerm L_LO] connect $net
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      foreach inst [list $spare $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      lappend held $tie $net
      if {![string match sg13g2_df* $master_name]} {
        lappend held $spare
      }
      incr index
      incr spares
    }
  }
  puts [format "spares: %s, %d cells at (%.1f, %.1f) um" $region $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "spares: $spares cells in [expr {[llength $sites] / 2}] clusters"

# DONT_TOUCH
# global_connect skips dont_touch cells (ODB-0383), so the supplies are joined first.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
