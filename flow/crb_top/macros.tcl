source $::env(CRB_TOP_FLOW)/frame.tcl

# PARTITIONS
# All four copies keep R0, so their pins and straps repeat at the partition step.
foreach index {0 1 2 3} {
  set inst [partition_inst $index]
  place_macro -macro_name [$inst getName] -location [partition_origin $index] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
