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

# Keep signal wires off the corners of the supply stripes' ends
# Sign-off's deck measures TopMetal1 spacing corner to corner (1.64 um), and
# the router did not: a signal's TopVia1 pad stood 1.46 um beside and 0.65 um
# below the end of a strip foot's VDD stripe, 1.60 um corner to corner, two
# markers of TM1.b (run top_spare_feed). A TopMetal1 obstruction of the
# stripe's width plus the spacing on each side, from its end outward by
# the spacing, keeps every signal shape that far from each end inside the
# core. post_route.tcl removes them after routing.
namespace eval stripe_ends {
  proc obstruct {block} {
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set dbu [$block getDbUnitsPerMicron]
    set space [expr {round(1.64 * $dbu)}]
    set core [$block getCoreArea]
    set count 0
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
          set ends {}
          if {$y2 - $y1 > $x2 - $x1} {
            if {$y1 > [$core yMin]} {
              lappend ends [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] $y1]
            }
            if {$y2 < [$core yMax]} {
              lappend ends [list [expr {$x1 - $space}] $y2 [expr {$x2 + $space}] [expr {$y2 + $space}]]
            }
          } else {
            if {$x1 > [$core xMin]} {
              lappend ends [list [expr {$x1 - $space}] [expr {$y1 - $space}] $x1 [expr {$y2 + $space}]]
            }
            if {$x2 < [$core xMax]} {
              lappend ends [list $x2 [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
            }
          }
          foreach end $ends {
            odb::dbObstruction_create $block $layer {*}$end
            incr count
          }
        }
      }
    }
    puts "detail route: $count TopMetal1 obstructions at supply stripe ends"
  }
}
stripe_ends::obstruct [ord::get_db_block]
