source [file join [file dirname [info script]] .. flow spare_tiles.tcl]

# SPARES PER REGION
# A spare is a cell named spare_* other than its tie. Every region must hold at least one.
set tiles [spare_tiles]
foreach tile $tiles {
  set spare_count([lindex $tile 0]) 0
  set spare_flops([lindex $tile 0]) 0
}
set spare_total 0
set spare_faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  incr spare_total
  set flop [string match sg13g2_df* $master]
  if {![$inst isPlaced]} {
    incr spare_faults
    puts "  $name is not placed"
    continue
  }
  if {!$flop && ![$inst isDoNotTouch]} {
    incr spare_faults
    puts "  $name is not dont_touch"
  }
  set supplied [$inst getITerms]
  set tie [$block findInst ${name}_tie]
  if {$tie ne "NULL"} {
    lappend supplied {*}[$tie getITerms]
  }
  foreach iterm $supplied {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr spare_faults
      puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        incr spare_faults
        puts "  $name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      incr spare_faults
      puts "  $name/[[$iterm getMTerm] getName] is not tied"
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach tile $tiles {
    lassign $tile region left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr spare_count($region)
      incr spare_flops($region) $flop
    }
  }
}

foreach tile $tiles {
  set region [lindex $tile 0]
  puts [format "spares %s (rows %.0f%%): %d cells, %d flops" $region [expr {100 * [lindex $tile 5]}] \
    $spare_count($region) $spare_flops($region)]
  if {$spare_count($region) == 0} {
    fail "spare region $region holds no spare cell"
  }
}
puts "spares: $spare_total cells in [llength $tiles] regions"
if {[llength $tiles] == 0} {
  fail "no spare region found in the rows"
}
if {$spare_faults > 0} {
  fail "$spare_faults spare pins or cells not tied, open, placed or dont_touch as required"
}
