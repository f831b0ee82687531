# Slice row cutting

# Cut the rows a row's height clear of every bank
# The cells carry their own well taps. The rows end where the banks' halos
# begin, so that no legal site lies inside a halo.
cut_rows -halo_width_x 3.84 -halo_width_y 3.78
