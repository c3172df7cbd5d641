read_db $::env(CRB_SPARE_ODB)
set block [ord::get_db_block]

# SPARES AND THEIR TIES REMOVED
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed spare and tie cells"

write_db $::env(CRB_SPARE_BAD)
