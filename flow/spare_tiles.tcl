# SPARE REGIONS
# The core is cut into tiles of about CRB_SPARE_TILE. A tile whose rows cover at least
# CRB_SPARE_ROW_SHARE of it is a region and gets one cluster of spares.
proc spare_tiles {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(CRB_SPARE_TILE) width height
  set core [$block getCoreArea]
  set columns [expr {max(1, round(double([$core xMax] - [$core xMin]) / ($width * $dbu)))}]
  set lines [expr {max(1, round(double([$core yMax] - [$core yMin]) / ($height * $dbu)))}]
  set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set step_y [expr {([$core yMax] - [$core yMin]) / double($lines)}]

  set tiles {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set left [expr {round([$core xMin] + $column * $step_x)}]
      set right [expr {round([$core xMin] + ($column + 1) * $step_x)}]
      set bottom [expr {round([$core yMin] + $line * $step_y)}]
      set top [expr {round([$core yMin] + ($line + 1) * $step_y)}]
      set covered 0.0
      foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap_x [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        set overlap_y [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
          set covered [expr {$covered + double($overlap_x) * $overlap_y}]
        }
      }
      set share [expr {$covered / (double($right - $left) * ($top - $bottom))}]
      if {$share >= $::env(CRB_SPARE_ROW_SHARE)} {
        lappend tiles [list "x${column}y${line}" $left $bottom $right $top $share]
      }
    }
  }
  return $tiles
}
