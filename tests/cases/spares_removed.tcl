read_db $::env(CRB_SPARE_ODB)
set block [ord::get_db_block]

# SPARES AND THEIR TIES REMOVED
# A dont_touch cell or net can be neither destroyed nor disconnected (ODB-0362, ODB-0372),
# so the flags are cleared first.
set nets {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "removed $removed spare and tie cells"

write_db $::env(CRB_SPARE_BAD)
