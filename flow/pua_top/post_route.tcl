# Top detailed routing follow-up

# Take off the obstructions at the supply stripes' ends (detail_route.tcl)
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "post route: $removed TopMetal1 obstructions removed"

# Release the held lanes as ordinary nets
source [file join [file dirname [info script]] lane_wires.tcl]
lane_wires::release [ord::get_db_block]

# Release the held trunk as ordinary nets
source [file join [file dirname [info script]] trunk_release.tcl]
