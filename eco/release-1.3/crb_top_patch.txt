# Release 1.3 metal ECO of crb_top, written against the release 1.2 final netlist. The
# spares were chosen by slack on the extracted base (make eco-candidates). The Metal ECO
# section of the top floorplan notes gives the logic of every tapped net.

# WRITE RESPONSE (cluster x0y5)
# An accepted write (net3979) of an address that is neither a register (net2871) nor the
# coefficient window (net3148) loads SLVERR into s_axi_bresp[1].
use spare_x0y5_5 sg13g2_nor2_1 A=net2871 B=net3148 Y=eco_write_unmapped
use spare_x0y5_10 sg13g2_mux2_1 S=net3979 A0=_0634_ A1=eco_write_unmapped X=eco_bresp_next
move u_regs.s_axi_bresp\[1\]$_DFFE_PN0P_ D eco_bresp_next

# READ RESPONSE (cluster x0y5)
# An accepted read (net2958) of an unmapped address pulls the B1 input of the o21ai _5626_
# low, so s_axi_rresp[1] loads SLVERR. net2870 is read_registers and _1297_ read_coefficient.
use spare_x0y5_6 sg13g2_nor2_1 A=net2870 B=_1297_ Y=eco_read_unmapped
use spare_x0y5_0 sg13g2_inv_1 A=_2810_ Y=eco_rresp_keep_n
use spare_x0y5_7 sg13g2_a21oi_1 A1=net2958 A2=eco_read_unmapped B1=eco_rresp_keep_n Y=eco_rresp_keep
move _5626_ B1 eco_rresp_keep

# ID BITS 1:0 (cluster u_regs)
# _2024_ is an accepted read of ID and _2025_ its inverse. Bit 0 loads 0 through an AND with
# _2025_, which takes the bit's next state ahead of the hold delay cell hold3808. That cell
# then drives nothing, because the setup margin at slow does not allow both. Bit 1 loads 1.
use spare_u_regs_3 sg13g2_nand2_1 A=_0372_ B=_2025_ Y=eco_rdata0_next_n
use spare_u_regs_0 sg13g2_inv_1 A=eco_rdata0_next_n Y=eco_rdata0_next
move u_regs.s_axi_rdata\[0\]$_DFFE_PN0P_ D eco_rdata0_next
use spare_u_regs_5 sg13g2_nor2_1 A=net3836 B=_2024_ Y=eco_rdata1_next_n
use spare_u_regs_1 sg13g2_inv_1 A=eco_rdata1_next_n Y=eco_rdata1_next
move u_regs.s_axi_rdata\[1\]$_DFFE_PN0P_ D eco_rdata1_next
