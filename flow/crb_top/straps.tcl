# STRAPS OVER THE PARTITIONS
# The grid generator stops every core strap at a partition's halo, since the partition owns
# TopMetal1 there. Each strap that meets a partition supply pin is joined across it by one
# box of the pin's width, so the pin lies under a top strap of its net.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set overlap [expr {[$block getDbUnitsPerMicron] * 1}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 62 "[$inst getName] is not in R0."
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pieces {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
          lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set joins [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $top_metal} {
          continue
        }
        set x_min [expr {$origin_x + [$geometry xMin]}]
        set x_max [expr {$origin_x + [$geometry xMax]}]
        set pin_bottom [expr {$origin_y + [$geometry yMin]}]
        set pin_top [expr {$origin_y + [$geometry yMax]}]
        set below ""
        set above ""
        foreach piece $pieces {
          lassign $piece piece_x_min piece_y_min piece_x_max piece_y_max
          if {$piece_x_min != $x_min || $piece_x_max != $x_max} {
            continue
          }
          if {$piece_y_max <= $pin_bottom && ($below eq "" || $piece_y_max > $below)} {
            set below $piece_y_max
          }
          if {$piece_y_min >= $pin_top && ($above eq "" || $piece_y_min < $above)} {
            set above $piece_y_min
          }
        }
        if {$below ne "" && $above ne ""} {
          odb::dbSBox_create $joins $top_metal $x_min [expr {$below - $overlap}] $x_max [expr {$above + $overlap}] STRIPE
        }
      }
    }
  }
}

# PARTITION STRAP COVERAGE
# Every TopMetal1 supply pin of every partition must lie under a top strap of its net.
set missing 0
set checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 60 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net."
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set pin [odb::new_Rect [expr {$origin_x + [$geometry xMin]}] [expr {$origin_y + [$geometry yMin]}] \
          [expr {$origin_x + [$geometry xMax]}] [expr {$origin_y + [$geometry yMax]}]]
        incr checked
        set found 0
        foreach strap $straps {
          lassign $strap x_min y_min x_max y_max
          if {$x_min <= [$pin xMin] && $x_max >= [$pin xMax] && $y_min <= [$pin yMin] && $y_max >= [$pin yMax]} {
            set found 1
            break
          }
        }
        if {!$found} {
          incr missing
        }
      }
    }
  }
}
if {$checked == 0 || $missing > 0} {
  utl::error FLW 61 "$missing of $checked partition TopMetal1 supply pins lie under no top strap of their net."
}
puts "crb_top grid: $checked partition TopMetal1 supply pins under top straps"
