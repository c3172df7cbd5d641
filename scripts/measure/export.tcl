# The cell Liberty is the kit's; the extraction rules and layer values are the flow platform's.
set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(MEASURE_VIEWS)

read_liberty $kit_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set name [$block getName]

# NET NAMES
# The SPEF names a net's inner nodes NET:N, which a reader takes for a pin of an instance of
# the same name (the top's clock_trunk_* buffers and nets). Such nets are renamed in this
# session only, before either file is written.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# NETLIST
# Physical cells carry no logic, and the timing sessions read Liberty only.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $out/$name.v

# PARASITICS
# A routed database is extracted. Before routing, wires are estimated from placement with
# the platform's layer values.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out/$name.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/$name.spef
}
puts "$name: [expr {$routed ? "extracted" : "estimated"}] parasitics in $out/$name.spef"
