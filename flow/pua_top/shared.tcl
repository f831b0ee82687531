# Shared procedures of the top

namespace eval shared {
  # List the full rows between two heights, from the top down
  proc rows_between {block bottom top} {
    set rows {}
    foreach row [$block getRows] {
      if {[$row getSiteCount] < 1000} {
        continue
      }
      set y [lindex [$row getOrigin] 1]
      if {$y >= $bottom && $y + [[$row getSite] getHeight] <= $top} {
        lappend rows [list $y $row]
      }
    }
    return [lmap entry [lsort -integer -index 0 -decreasing $rows] {lindex $entry 1}]
  }

  # Move a group of sinks behind a buffer at their centre
  proc buffer_sinks {buffer net source iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
  }

  # Draw held wires as special wires, the pin ends or the rest
  # Give the plan and draw commands with their namespace, since they are
  # called from this one. Drawing the rest first takes off the net's old
  # wires, and marks the net special after.
  proc hold_wires {nets plan draw part} {
    foreach net $nets {
      if {$part eq "rest"} {
        $net destroySWires
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      {*}$draw $net [{*}$plan $net] $part
      if {$part eq "rest"} {
        $net setSpecial
      }
    }
    return [llength $nets]
  }
}
