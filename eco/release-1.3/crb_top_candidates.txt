# Spare assignments timed on the extracted base by make eco-candidates. Each group is one
# register's patch, placed whole in one spare cluster (@ stands for the cluster's name).
# Nets are those of the release 1.2 final netlist, named in the Metal ECO section of the top
# floorplan notes.

# WRITE RESPONSE
# s_axi_bresp[1] takes SLVERR at an accepted write whose address is neither a register nor
# the coefficient window. net2871 is write_registers, net3148 write_coefficient and net3979
# the accepted write (s_axi_awready).
group bresp x0y5 u_regs u_sequencer x1y5
use spare_@_5 sg13g2_nor2_1 A=net2871 B=net3148 Y=eco_write_unmapped
use spare_@_10 sg13g2_mux2_1 S=net3979 A0=_0634_ A1=eco_write_unmapped X=eco_bresp_next
move u_regs.s_axi_bresp\[1\]$_DFFE_PN0P_ D eco_bresp_next
end

# READ RESPONSE
# s_axi_rresp[1] takes SLVERR at an accepted read of an unmapped address. The o21ai that
# forms its next state gets a B1 that falls at such a read, which forces a 1. net2870 is
# read_registers, _1297_ read_coefficient, net2958 the accepted read (s_axi_arready) and
# _2810_ the old B1.
group rresp x0y5 u_regs u_sequencer x1y5
use spare_@_6 sg13g2_nor2_1 A=net2870 B=_1297_ Y=eco_read_unmapped
use spare_@_0 sg13g2_inv_1 A=_2810_ Y=eco_rresp_keep_n
use spare_@_7 sg13g2_a21oi_1 A1=net2958 A2=eco_read_unmapped B1=eco_rresp_keep_n Y=eco_rresp_keep
move _5626_ B1 eco_rresp_keep
end

# The same change through the cluster's multiplexer, for comparison.
group rresp_mux x0y5 u_regs u_sequencer x1y5
use spare_@_6 sg13g2_nor2_1 A=net2870 B=_1297_ Y=eco_read_unmapped
use spare_@_10 sg13g2_mux2_1 S=net2958 A0=_0632_ A1=eco_read_unmapped X=eco_rresp_next
move u_regs.s_axi_rresp\[1\]$_DFFE_PN0P_ D eco_rresp_next
end

# ID BIT 0
# _2024_ is an accepted read of ID (register space, index 0). The multiplexer's A1 stays on
# its tie, so such a read loads 0.
group rdata0 u_regs u_sequencer x1y5 x0y5
use spare_@_10 sg13g2_mux2_1 S=_2024_ A0=net3806 X=eco_rdata0_next
move u_regs.s_axi_rdata\[0\]$_DFFE_PN0P_ D eco_rdata0_next
end

# The same multiplexer ahead of the hold delay cell on the register's input, which then
# drives nothing. The multiplexer and its wires give the hold margin back.
group rdata0_bypass u_regs u_sequencer x1y5 x0y5
use spare_@_10 sg13g2_mux2_1 S=_2024_ A0=_0372_ X=eco_rdata0_next
move u_regs.s_axi_rdata\[0\]$_DFFE_PN0P_ D eco_rdata0_next
end

# Bit 0 as an AND with the inverted ID read (_2025_), ahead of the hold delay cell.
group rdata0_and u_regs u_sequencer x1y5 x0y5
use spare_@_3 sg13g2_nand2_1 A=_0372_ B=_2025_ Y=eco_rdata0_next_n
use spare_@_0 sg13g2_inv_1 A=eco_rdata0_next_n Y=eco_rdata0_next
move u_regs.s_axi_rdata\[0\]$_DFFE_PN0P_ D eco_rdata0_next
end

# ID BIT 1
group rdata1 u_regs u_sequencer x1y5 x0y5
use spare_@_5 sg13g2_nor2_1 A=net3836 B=_2024_ Y=eco_rdata1_next_n
use spare_@_1 sg13g2_inv_1 A=eco_rdata1_next_n Y=eco_rdata1_next
move u_regs.s_axi_rdata\[1\]$_DFFE_PN0P_ D eco_rdata1_next
end
