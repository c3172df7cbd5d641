# EDGE SPANS
# Pins take the east part of the north and south edges, east of the coefficient banks. The
# span starts over the banks' halo, which keeps cells out but not pins.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bank [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set span_west [expr {[$core xMin] / double($dbu) + [$bank getWidth] / double($dbu) + 5.0}]
set span_east [expr {[$die xMax] / double($dbu) - 5.0}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Each interface gets a slice of the span in proportion to its pin count, in the order given.
proc constrain_edge {edge west east interfaces} {
  set total 0
  foreach patterns $interfaces {
    incr total [llength [port_names $patterns]]
  }
  set left $west
  foreach patterns $interfaces {
    set names [port_names $patterns]
    set right [expr {$left + ($east - $west) * [llength $names] / double($total)}]
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $left $right] -pin_names $names
    set left $right
  }
}

# NORTH EDGE
# The clock pin comes first, nearest the middle of the partition.
constrain_edge top $span_west $span_east {
  {clk_core rst_n test_mode scan_en scan_in[*] scan_out[*]}
  {coef_*}
  {bist_*}
  {pix_*}
  {row_*}
}

# SOUTH EDGE
constrain_edge bottom $span_west $span_east {
  {col_req col_sel[*]}
  {col_valid col_data[*]}
  {dither_sign}
}
