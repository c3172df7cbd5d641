# SYNTHESIZED AREA
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Buffers from ABC are removed later in this stage, so they are not counted.
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  set scan_twin [$db findMaster "sg13g2_s[string range $name 7 end]"]
  if {[string match sg13g2_df* $name] && $scan_twin ne "NULL"} {
    set twin_area [expr {double([$scan_twin getWidth]) * [$scan_twin getHeight] / ($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# OUTLINE
# The final area adds the scan flops and a growth factor for the clock tree and timing repair.
set final_area [expr {($logic_area + $scan_area) * $::env(CRB_PART_GROWTH)}]
set die_width $::env(CRB_PART_WIDTH)
set margin_x $::env(CRB_PART_CORE_MARGIN_X)
set margin_y $::env(CRB_PART_CORE_MARGIN_Y)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_area [expr {$final_area / $::env(CRB_PART_UTILIZATION) + $macro_area}]
set row_height 3.78
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# The banks overlap in x at the east end, so the column of macros, halos and channels is a
# lower bound. The bank channels carry the north interface past the even history bank.
set halo $::env(CRB_PART_MACRO_HALO)
set stack 0.0
foreach name {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  set stack [expr {$stack + 2 * ([[$db findMaster $name] getHeight] / double($dbu) + $halo)}]
}
set stack [expr {$stack + $::env(CRB_PART_HISTORY_CHANNEL) + 2 * $::env(CRB_PART_BANK_CHANNEL)}]
if {$core_height < $stack} {
  puts [format "crb_part outline: area gives %.2f um, macro stack needs %.2f um" $core_height $stack]
  set core_height [expr {ceil($stack / $row_height) * $row_height}]
}
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "crb_part outline: logic %.0f um2, scan %.0f um2, final %.0f um2, macros %.0f um2" \
  $logic_area $scan_area $final_area $macro_area]
puts [format "crb_part outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $core_width $core_height]
