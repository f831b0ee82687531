# Top spare cells

source [file join [file dirname [info script]] .. common spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the strip, the channel and the lane rows
# Slice 0 stands south-west and slice 1 north of it.
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]
set south_top [to_um [[[lindex $slices 0] getBBox] yMax]]
set north_bottom [to_um [[[lindex $slices 1] getBBox] yMin]]
set strip_top [to_um [[[lindex $slices 0] getBBox] yMin]]
set west [to_um [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] xMin}]]]
set east [to_um [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] xMax}]]]
set lane_rows $strip_top
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [to_um [[$inst getBBox] yMax]] <= $strip_top} {
    set lane_rows [expr {min($lane_rows, [to_um [[$inst getBBox] yMin]])}]
  }
}
puts [format "spares: strip below %.2f um, channel %.2f to %.2f um" $lane_rows $south_top $north_bottom]

# Keep out of the header SRAMs, the trunk and the clock port buffer
# The trunk's feed rises on Metal4 through the strip, 5 um east of the
# channel's middle, to the trunk's cells in the strip's third row, and the
# trunk climbs the vertical channel to the buffers under the north slices.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[to_um [$box xMin]] - 5}] [expr {[to_um [$box yMin]] - 5}] \
      [expr {[to_um [$box xMax]] + 5}] [expr {[to_um [$box yMax]] + 5}]]
  }
}
set trunk_x [expr {($west + $east) / 2}]
lappend keepouts [list [expr {$trunk_x - 15}] [to_um [$core yMin]] [expr {$trunk_x + 15}] $strip_top]
lappend keepouts [list [expr {$trunk_x - 35}] [expr {$lane_rows - 15}] [expr {$trunk_x + 35}] $strip_top]
lappend keepouts [list [expr {$trunk_x - 35}] $south_top [expr {$trunk_x + 35}] $north_bottom]
set port [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
lappend keepouts [list [expr {[to_um [$port xMin]] - 10}] [to_um [$core yMin]] [expr {[to_um [$port xMax]] + 10}] \
  [expr {[to_um [$core yMin]] + 10}]]

# Strip clusters in two rows
set clock_net [[$block findBTerm core_clk] getNet]
spares::insert [list [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] $strip_top]] 140 \
  $clock_net $keepouts

# Channel clusters in four narrow rows between the lane buffers
# Each lane's jog from its column to its buffer's pin stays within 4 um of the
# buffer, so a cluster keeps that far from every fixed cell.
set ::spares_blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [to_um [$box yMin]] >= $south_top && [to_um [$box yMax]] <= $north_bottom} {
    lappend ::spares_blocked [list [expr {[$box xMin] - 4 * $dbu}] [$box yMin] [expr {[$box xMax] + 4 * $dbu}] [$box yMax]]
  }
}
foreach keepout $keepouts {
  lappend ::spares_blocked [lmap v $keepout {expr {round($v * $dbu)}}]
}
set ::spares_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {[$row getSiteCount] > 1000 && $y >= $south_top * $dbu && $y + [[$row getSite] getHeight] <= $north_bottom * $dbu} {
    lappend ::spares_rows $y
  }
}
set ::spares_rows [lsort -integer $::spares_rows]

proc free_corner {x y width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site [expr {round(0.48 * $dbu)}]
  set best ""
  foreach bottom $::spares_rows {
    if {$bottom + $height > [lindex $::spares_rows end] + round(3.78 * $dbu)} {
      continue
    }
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
        set clear 1
        foreach box $::spares_blocked {
          lassign $box x0 y0 x1 y1
          if {$candidate < $x1 && $candidate + $width > $x0 && $bottom < $y1 && $bottom + $height > $y0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set cost [expr {abs($candidate - $x) + abs($bottom - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $bottom]
          }
          break
        }
      }
      if {$clear} {
        break
      }
    }
  }
  return [lrange $best 1 2]
}
spares::insert [list [list $west $south_top $east $north_bottom]] 140 $clock_net $keepouts \
  [expr {round(14.4 * $dbu)}] free_corner
