source $::env(CRB_TOP_FLOW)/frame.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[[$block getDieArea] xMin] / double($dbu)}]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set part_height [expr {[[[partition_inst 0] getMaster] getHeight] / double($dbu)}]
set strip_bottom [expr {[lindex [partition_origin 0] 1] + $part_height + $::env(CRB_TOP_HALO)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The partition pin that a top port drives or reads, followed through at most one buffer.
proc partition_iterm {bterm} {
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return $iterm
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  utl::error FLW 30 "Port [$bterm getName] reaches no partition pin."
}

# WEST EDGE
# The clocks enter at the south end of the strip's west edge, where the root multiplexers and
# the clock trunk start. They are placed here so that the clock cells can be placed in the
# floorplan. The other groups share the rest of the edge in proportion to their pin counts,
# from south to north.
set pin_y [expr {$strip_bottom + 4.2}]
foreach name {clk_core clk_scan clk_cfg} {
  place_pin -pin_name $name -layer Metal3 -location [list $die_left $pin_y] \
    -pin_size {0.6 0.3} -force_to_die_boundary
  set pin_y [expr {$pin_y + 1.68}]
}

set groups {
  {rst_core_n rst_cfg_n row_sync row_first test_mode scan_en scan_in[*] scan_out[*]}
  {s_axi_*}
}
set total 0
foreach patterns $groups {
  incr total [llength [port_names $patterns]]
}
set bottom [expr {$pin_y + 2.0}]
set span [expr {$die_top - $::env(CRB_TOP_EDGE) - $bottom}]
foreach patterns $groups {
  set names [port_names $patterns]
  set top [expr {$bottom + $span * [llength $names] / double($total)}]
  set_io_pin_constraint -region [format "left:%.2f-%.2f" $bottom $top] -pin_names $names
  set bottom $top
}

# NORTH EDGE
# The pixel bus leaves at the centre, above the output stage, at about 4 um a pin.
set names [port_names pix_*]
set centre [expr {($die_left + $die_right) / 2.0}]
set half [expr {[llength $names] * 4.0 / 2.0}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre - $half}] [expr {$centre + $half}]] \
  -pin_names $names

# SOUTH EDGE
# Each column bus and dither port sits straight below the partition pin that it serves, on
# the same layer, so the port buffer and wire stay inside the south strip.
foreach name [port_names {col_* dither_sign[*]}] {
  set bterm [$block findBTerm $name]
  set iterm [partition_iterm $bterm]
  set inst [$iterm getInst]
  set origin [partition_origin [string range [$inst getName] end end]]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set box [lindex [$mpin getGeometry] 0]
  if {[$box yMin] != 0} {
    utl::error FLW 31 "Partition pin [[$iterm getMTerm] getName] of port $name is not on the south edge."
  }
  set layer [[$box getTechLayer] getName]
  set x [expr {[lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width $height] \
    -force_to_die_boundary
}
