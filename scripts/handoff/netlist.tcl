read_db $::env(HANDOFF_ODB)

# The antenna diodes stay in, because the extracted parasitics name their pins. Filler and
# decap cells carry no signal.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(HANDOFF_NETLIST)
