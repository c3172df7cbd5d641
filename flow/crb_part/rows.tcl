# MACRO KEEP-OUTS
# Rows are removed under each SRAM and its halo, so no cell lands on the pin escape channel.
set halo $::env(CRB_PART_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
