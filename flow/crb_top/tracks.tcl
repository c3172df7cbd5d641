# SIGNAL LAYERS
# The platform's pitches miss the cells' grid. Tracks at the site width and a ninth of the
# row height line up with the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TOP LAYERS
# TopMetal1 takes the technology LEF's pitch of 3.28 um (width 1.64 plus spacing 1.64 um),
# offset by half a pitch.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
