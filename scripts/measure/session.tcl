# LIBRARIES
# One corner per session, so that every arrival comes from one set of tables.
set corner $::env(MEASURE_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
# An early view's session names the early copies of the cell library in CRB_EARLY_LIB_DIR.
source [file join [file dirname [file normalize [info script]]] early_view.tcl]
read_liberty [early_view_library \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# NETLISTS AND PARASITICS
source [file join [file dirname [file normalize [info script]]] corner_spef.tcl]
# With a top netlist the partition netlist is linked under each of its four instances, and
# its parasitics are read once for every instance. Without one the partition stands alone.
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach file [list $::env(MEASURE_PART_V) $::env(MEASURE_PART_SPEF)] {
  if {![file readable $file]} { error "cannot read $file" }
}
if {$::env(MEASURE_TOP_V) ne ""} {
  foreach file [list $::env(MEASURE_TOP_V) $::env(MEASURE_TOP_SPEF)] {
    if {![file readable $file]} { error "cannot read $file" }
  }
  read_verilog $::env(MEASURE_TOP_V)
  read_verilog $::env(MEASURE_PART_V)
  link_design crb_top
  read_spef [corner_spef $::env(MEASURE_TOP_SPEF) $corner]
  foreach partition $partitions {
    # Coupling capacitors that the partition's SPEF lists at a port node are dropped
    # unless coupling is kept, which leaves its boundary nets up to 8 fF light.
    read_spef -keep_capacitive_coupling -path $partition [corner_spef $::env(MEASURE_PART_SPEF) $corner]
  }
  set design crb_top
} else {
  read_verilog $::env(MEASURE_PART_V)
  link_design crb_part
  read_spef [corner_spef $::env(MEASURE_PART_SPEF) $corner]
  set design crb_part
}

# A net whose parasitics were read only in part would be timed with a broken wire.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
  error "$partial nets have part of their parasitics"
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  read_sdc $sdc
}
