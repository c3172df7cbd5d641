# SYNTHESIZED AREA
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
set scan_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend partitions $inst
    continue
  }
  # Buffers from ABC are removed later in this stage, so they are not counted.
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set logic_area [expr {$logic_area + $area}]
  set scan_twin [$db findMaster "sg13g2_s[string range $name 7 end]"]
  if {[string match sg13g2_df* $name] && $scan_twin ne "NULL"} {
    set twin_area [expr {double([$scan_twin getWidth]) * [$scan_twin getHeight] / ($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 10 "Expected four partitions, found [llength $partitions]."
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# OUTLINE
# The die width follows from the partitions and channels. The north strip is the taller of
# the height that the aspect ratio leaves and the height that the top's logic needs.
set channel $::env(CRB_TOP_CHANNEL)
set south_strip $::env(CRB_TOP_SOUTH_STRIP)
set edge $::env(CRB_TOP_EDGE)
set row_height 3.78
set site_width 0.48
set die_width [expr {2 * $edge + 4 * $part_width + 3 * $channel}]

set final_area [expr {($logic_area + $scan_area) * $::env(CRB_TOP_GROWTH)}]
set strip_for_area [expr {$final_area / $::env(CRB_TOP_STRIP_UTILIZATION) / $die_width}]
set strip_for_aspect [expr {$die_width / $::env(CRB_TOP_ASPECT) - $south_strip - $part_height}]
set strip [expr {max($strip_for_area, $strip_for_aspect)}]

set margin_x [expr {2 * $site_width}]
set margin_y $row_height
set core_height [expr {ceil(($south_strip + $part_height + $strip - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set strip [expr {$die_height - $south_strip - $part_height}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "crb_top outline: logic %.0f um2, scan %.0f um2, final %.0f um2" \
  $logic_area $scan_area $final_area]
puts [format "crb_top outline: partition %.2f x %.2f um, strip %.2f um (area %.2f, aspect %.2f)" \
  $part_width $part_height $strip $strip_for_area $strip_for_aspect]
puts [format "crb_top outline: die %.2f x %.2f um, strip utilization %.1f%%" \
  $die_width $die_height [expr {100.0 * $final_area / ($strip * $die_width)}]]
