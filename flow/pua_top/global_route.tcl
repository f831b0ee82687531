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

# Buffer the long nets that hold repair gives to a delay cell
# Hold repair after global routing puts delay cells where a path is short in
# time, not in length: one (sg13g2_dlygate4sd3_1 on bist_address[4]) drove
# 1.13 mm to two repeaters, 307.5 fF at sign-off against its 300 fF limit
# (run release_1_0), and repair_design, which runs before hold repair, never
# saw it. After hold repair each delay cell whose net spans more than
# 400 um, about 100 fF of wire, drives it through a sg13g2_buf_4 beside
# itself, which only adds delay to a path that hold repair lengthened.
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock {*}$args
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffered 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] <= 400 * $dbu} {
          continue
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name [$inst getName]_drive -net_name [$net getName]_drive
        incr buffered
      }
    }
    puts "global_route: $buffered delay cells drive their long nets through a buffer"
  }
}
