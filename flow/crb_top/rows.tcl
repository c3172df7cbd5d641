# PARTITION KEEP-OUTS
# Rows are removed under each partition and its halo. The channels and the edges beside the
# partitions are too narrow to keep a row, so they hold no cells and need no supply rails.
set halo $::env(CRB_TOP_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$::env(CRB_TOP_CHANNEL) + 10.0}]
