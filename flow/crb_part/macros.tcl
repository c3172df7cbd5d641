# FLOORPLAN FRAME
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(CRB_PART_MACRO_HALO)

proc find_bank {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc place_bank {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# COEFFICIENT BANKS
# All SRAM pins lie on the bottom edge of the LEF view, so R0 faces them south and MX north.
set coef_even [find_bank RM_IHPSG13_1P_256x64_c2_bm_bist *even*]
set coef_odd [find_bank RM_IHPSG13_1P_256x64_c2_bm_bist *odd*]
set coef_height [expr {[[$coef_even getMaster] getHeight] / double($dbu)}]
place_bank $coef_even $core_left [expr {$core_top - $coef_height}] R0
place_bank $coef_odd $core_left $core_bottom MX

# HISTORY BANKS
# The two banks face each other across a channel for the calibration logic, centred in the
# middle band at the west edge. The east end of the middle band stays open, so the north
# interface reaches the datapath without passing between banks.
set history_even [find_bank RM_IHPSG13_2P_256x16_c2_bm_bist *even*]
set history_odd [find_bank RM_IHPSG13_2P_256x16_c2_bm_bist *odd*]
set history_width [expr {[[$history_even getMaster] getWidth] / double($dbu)}]
set history_height [expr {[[$history_even getMaster] getHeight] / double($dbu)}]
set history_channel $::env(CRB_PART_HISTORY_CHANNEL)
set middle [expr {($core_bottom + $core_top) / 2.0}]
set history_x $core_left
place_bank $history_even $history_x [expr {$middle + $history_channel / 2.0}] R0
place_bank $history_odd $history_x [expr {$middle - $history_channel / 2.0 - $history_height}] MX
