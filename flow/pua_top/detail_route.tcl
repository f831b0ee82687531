# Top detailed routing set-up

# Give the trunks their double-width rule again
source [file join [file dirname [info script]] trunks.tcl]
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "detail route: the clock_trunk rule is missing"
}
set trunks [trunk_nets]
foreach net $trunks {
  $net setNonDefaultRule $rule
}
puts "detail route: [llength $trunks] trunk nets on the double-width rule"

# Put TopMetal1 back on the 3.28 um column grid
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $tech_layer]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Put back any strip buffer that repair after global routing resized
source [file join [file dirname [info script]] lane_wires.tcl]
lane_wires::restore [ord::get_db_block]
