# Top detailed routing follow-up

# Store again any net that extraction leaves open (open_nets.tcl)
source [file join [file dirname [info script]] .. common open_nets.tcl]
open_nets::repair [file join $::env(RESULTS_DIR) open_nets] [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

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
