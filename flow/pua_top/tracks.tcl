# Routing tracks of the top

# Put the lower metals on the cell grid
# The platform's tracks miss the cells' 0.48 um columns and 0.42 um rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space TopMetal1 for its 1.64 um width and spacing
# Only every other 2.28 um platform track is legal at that width, so the top
# uses its own 3.28 um grid, whose columns the slice pins line up with.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Keep the platform pitch on TopMetal2
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
