# expect is a sg13g2_nor2_1, not the sg13g2_nand2_1 that the patch names
s/^use spare_x0y5_5 sg13g2_nor2_1 /use spare_x0y5_5 sg13g2_nand2_1 /
