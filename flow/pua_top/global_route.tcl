# Top global routing set-up

source [file join [file dirname [info script]] .. common incremental_route.tcl]

# Draw the north lanes and hold them while the rest routes
source [file join [file dirname [info script]] lane_wires.tcl]
lane_wires::hold [ord::get_db_block]

# Draw the clock trunk and hold it while the rest routes
source [file join [file dirname [info script]] trunk_wires.tcl]
trunk_wires::hold [ord::get_db_block]

# Count three TopMetal1 tracks in each global cell
# Global routing gives a layer floor(7.2 / pitch) tracks in each 7.2 um
# global cell, so with the 3.28 um column grid it counts two, although every
# fifth cell holds three columns. The north slices' lanes fill nearly every
# column over the south slices, so they overflowed where three pins share a
# cell and were moved round the slices. Global routing sees 2.4 um tracks,
# and detailed routing gets the column grid back (detail_route.tcl).
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $tech_layer]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.4 -y_offset 1.64 -y_pitch 3.28

# Repair antennas to a fifth below the limit, with the overflow left
# The flow's repair after global routing passes no margin, and detailed
# routes come out longer than their guides. Without -allow_congestion the
# repair clears the router's own flag, so that with any overflow left the
# routes count as missing and the flow stops at EST-0005. The lanes stay
# dont_touch here, so repair leaves them to the diodes below.
if {[info commands ::repair_antennas_stock] eq ""} {
  rename ::repair_antennas ::repair_antennas_stock
  proc ::repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 20
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::repair_antennas_stock {*}$args
  }
}

# Put diodes at the slice pins
source [file join [file dirname [info script]] diodes.tcl]
