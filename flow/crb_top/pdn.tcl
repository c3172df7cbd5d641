source $::env(CRB_TOP_FLOW)/frame.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Each net's TopMetal1 straps continue the partition's own, at its pitch and from its first
# strap, so every partition supply pin lies under a top strap of its net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set part_master [[partition_inst 0] getMaster]
set part_x [lindex [partition_origin 0] 0]
set strap_pitch 75.6
foreach net {VDD VSS} {
  set first {}
  foreach mpin [[$part_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set centre [expr {$part_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$first eq "" || $centre < $first} {
        set first $centre
        set strap_width($net) [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      }
    }
  }
  if {$first eq ""} {
    utl::error FLW 40 "Partition has no TopMetal1 pin on $net."
  }
  set strap_offset($net) [expr {fmod($first - $core_left, $strap_pitch)}]
}

# CORE GRID
# As in the partitions, the rails are fed straight from the TopMetal1 straps. Metal5 runs
# parallel to the rails and cannot feed them, and it is kept for the clock trunk.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach net {VDD VSS} {
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $strap_width($net) \
    -pitch $strap_pitch -offset $strap_offset($net)
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
