# PARTITION FRAME
# Partition p sits at the south strip, one step of width plus channel east of partition p-1.
proc partition_inst {index} {
  set inst [[ord::get_db_block] findInst u_part$index]
  if {$inst eq "NULL"} {
    utl::error FLW 20 "Partition instance u_part$index not found."
  }
  return $inst
}

proc partition_origin {index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[[partition_inst $index] getMaster] getWidth] / double($dbu)}]
  set step [expr {$width + $::env(CRB_TOP_CHANNEL)}]
  set x [expr {[[$block getDieArea] xMin] / double($dbu) + $::env(CRB_TOP_EDGE) + $index * $step}]
  set y [expr {[[$block getDieArea] yMin] / double($dbu) + $::env(CRB_TOP_SOUTH_STRIP)}]
  return [list $x $y]
}
