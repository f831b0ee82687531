# Top global placement follow-up

source [file join [file dirname [info script]] stitch.tcl]

# Free the lane buffers for legalization
# Resizing may widen a buffer into its neighbour, so legalization may move
# them by a few sites.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match lane_*_buffer [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "global place: $freed lane buffers free for legalization"
