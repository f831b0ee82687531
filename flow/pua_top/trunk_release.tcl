# Clock trunk release

# Release the held trunk as ordinary nets
source [file join [file dirname [info script]] trunk_wires.tcl]
trunk_wires::release [ord::get_db_block]
