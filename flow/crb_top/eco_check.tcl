read_db $::env(CRB_ECO_ODB)
set block [ord::get_db_block]

# WIRES
set changed {}
foreach file [list $::env(CRB_ECO_NETS) $::env(CRB_ECO_NETS).released] {
  set channel [open $file r]
  lappend changed {*}[regexp -all -inline {\S+} [read $channel]]
  close $channel
}
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 122 "Net $name has no wire after the ECO."
  }
}

# ANTENNAS
if {[check_antennas -report_file $::env(CRB_ECO_REPORTS)/eco_antennas.log]} {
  utl::error FLW 121 "Antenna faults after the ECO, see $::env(CRB_ECO_REPORTS)/eco_antennas.log."
}
puts "crb_top eco: [llength $changed] nets routed, no antenna fault"
