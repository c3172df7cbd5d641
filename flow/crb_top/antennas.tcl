# PARTITION PIN DIODES
# The partition abstract carries no antenna areas, so the router's antenna check cannot see
# the gates behind its pins. A diode is placed beside every partition input pin and beside
# every top gate that a partition output drives, and the legalizer then finds it a site.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {net x y} {
  upvar block block diode diode count count
  set inst [odb::dbInst_create $block $diode antenna_partition_$count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}

foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} {
    continue
  }
  set part_box [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the partition edge that holds the pin.
      set pin [$iterm getBBox]
      set x [$pin xMin]
      if {[$pin yMin] >= [$part_box yMax] - 1000} {
        set y [expr {[$part_box yMax] + 3000}]
      } else {
        set y [expr {[$part_box yMin] - 6000}]
      }
      add_diode $net $x $y
    } else {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "crb_top antennas: $count diodes at partition pins"

global_connect
detailed_placement
check_placement
