# Top detailed routing set-up

# Put TopMetal1 back on the 3.28 um column grid
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $tech_layer]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Put back any strip buffer that repair after global routing resized
source [file join [file dirname [info script]] lane_wires.tcl]
lane_wires::restore [ord::get_db_block]

# Hold the pin ends of the lanes and the trunk
# They are left out until now, since the placement checks of global
# routing take a cell under special Metal2 as placed on a blocked layer.
lane_wires::hold_pin_ends [ord::get_db_block]
source [file join [file dirname [info script]] trunk_wires.tcl]
trunk_wires::hold_pin_ends [ord::get_db_block]
