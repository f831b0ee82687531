# Top detailed routing follow-up

# Release the held lanes as ordinary nets
source [file join [file dirname [info script]] lane_wires.tcl]
lane_wires::release [ord::get_db_block]

# Release the held trunk as ordinary nets
source [file join [file dirname [info script]] trunk_release.tcl]
