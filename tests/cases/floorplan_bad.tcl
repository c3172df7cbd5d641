read_db $::env(CRB_PART_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TURNED COEFFICIENT BANK
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [string match *even* [$inst getName]]} {
    set bank $inst
  }
}
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

# CELL IN A HALO
set box [$bank getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setLocation [expr {[$box xMax] + 5 * $dbu}] [$box yMin]
    break
  }
}

# PIXEL PIN ON THE SOUTH EDGE
place_pin -pin_name {pix_data[0]} -layer Metal2 -location {1000 0} -pin_size {0.26 0.52}

write_db $::env(CRB_PART_BAD)
