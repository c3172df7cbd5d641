set block [ord::get_db_block]

# PARTITION INPUT BUFFERS
# A diode beside a pin protects the partition's gate only where the router joins them on
# Metal2 or below. Where it joined a pin's diode and driver on Metal3 alone, the pin's Metal2
# run of 100 um hung on a delay cell of 0.11 um2 inside the partition, at a ratio of 241.6
# (run signoff-19). An input whose driver stands more than 40 um from its pin gets a buffer at
# the pin, so that the long wire ends on a top gate that the router's antenna repair sees.
set buffered 0
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} {
    continue
  }
  set part_box [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMin] >= [$part_box yMax] - 1000 ? [$part_box yMax] + 3000 : [$part_box yMin] - 6000}]
    set far 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set far [expr {abs($driver_x - $x) + abs($driver_y - $y) > 40000}]
      }
    }
    if {$far} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$part getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name antenna_buffer -net_name antenna_net
      incr buffered
    }
  }
}

# Timing repair would take these buffers out again. A do-not-touch cell takes no new
# connection, so the buffers get their supplies first.
global_connect
foreach inst [$block getInsts] {
  if {[string match antenna_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "crb_top antennas: $buffered buffers at partition inputs"

# PARTITION PIN DIODES
# The partition abstract carries no antenna areas, so the router's antenna check cannot see
# the gates behind its pins. A diode is placed beside every partition input pin and beside
# every top gate that a partition output drives, and the legalizer then finds it a site.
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
