source [file join [file dirname [file normalize [info script]]] eco_patch.tcl]
read_db $::env(CRB_ECO_BASE)
set block [ord::get_db_block]

# PATCH
set records [eco_read_patch $::env(CRB_ECO_PATCH)]
if {[catch {eco_apply $records} touched]} {
  utl::error FLW 120 "Metal ECO not applied: $touched"
}
foreach {spare master} [eco_used_spares $records] {
  puts "crb_top eco: $spare ($master) in use"
}

# CHANGED NETS
# The nets whose pins changed lose their wires, and so do the neighbours listed beside the
# patch. The router picks one access pattern for all pins of a cell, and with a neighbour's
# wire held it put vias too close to that wire's via on the same cell (run eco-1).
# flow/crb_top/eco_route.py routes them.
set neighbours {}
set channel [open $::env(CRB_ECO_NEIGHBOURS) r]
foreach name [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $channel] ""]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 123 "Listed neighbour $name is not in the database."
  }
  if {$net ni $touched} {
    lappend neighbours $net
  }
}
close $channel
puts "crb_top eco: [llength $neighbours] listed neighbours routed again"
# A net left with its driver alone (a used spare's tie, the hold delay cell whose load
# moved) loses its wire but keeps its driver, so that every cell stays in the netlist. It has
# nothing to route.
set changed {}
foreach net [concat $touched $neighbours] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
  } else {
    puts "crb_top eco: [$net getName] left with its driver alone, not routed"
  }
}
set changed [lsort $changed]
set channel [open $::env(CRB_ECO_NETS) w]
puts $channel [join $changed "\n"]
close $channel
puts "crb_top eco: [llength $changed] nets to route: $changed"
write_db $::env(CRB_ECO_UNROUTED)
