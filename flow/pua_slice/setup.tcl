# Slice routing tracks

# Put Metal1 to Metal5 on the cell grid
# The platform's tracks miss the cells' 0.48 um columns and 0.42 um rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Keep TopMetal1 on the top's 3.28 um column grid
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
