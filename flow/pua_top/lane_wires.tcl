# Lane wires of the north slices

# Draw, hold and release the lanes
# A lane runs on its pin's TopMetal1 column from the channel buffer to the
# strip buffer, with a via stack onto each buffer's lane pin. Global and
# detailed routing move any routed wire, so the lanes are held as special
# nets with their shapes as special wires while the rest of the top routes,
# and are then released as ordinary nets with ordinary wires, since
# extraction skips special nets.
source [file join [file dirname [info script]] shared.tcl]

namespace eval lane_wires {
  # Via points on the buffer's pins, in nm from its origin
  # Each lies on the 0.48 by 0.42 um track grid and keeps the Via1 pad
  # inside the pin. The y is given for rows in R0 and in MX.
  variable points {A {2880 1680 2100} X {1920 2520 1260}}

  proc offset {pin orient} {
    variable points
    lassign [dict get $points $pin] x r0 mx
    return [list $x [expr {$orient eq "MX" ? $mx : $r0}]]
  }

  # Via point of a placed buffer's lane pin
  proc point {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lassign [offset [[$iterm getMTerm] getName] [$inst getOrient]] dx dy
    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
  }

  # Supply shapes on TopMetal1
  proc supply_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    return $shapes
  }

  # True if a box comes within a distance of any of the shapes
  proc crowded {box shapes distance} {
    lassign $box x1 y1 x2 y2
    foreach shape $shapes {
      lassign $shape a1 b1 a2 b2
      if {$x1 < $a2 + $distance && $x2 > $a1 - $distance && $y1 < $b2 + $distance && $y2 > $b1 - $distance} {
        return 1
      }
    }
    return 0
  }

  # Steps of one end's via stack, from the lane pin up to Metal5
  # Each patch holds every pad of its layer, so the layer's shape stays one
  # rectangle of at least the 0.144 um2 minimum area.
  proc stack_up {x y} {
    return [list [list start Metal1 $x $y] {via Via1_YY} {rect -105 -400 105 400} \
      {via Via2_YX} {rect -400 -105 400 105} {via Via3_XY} {rect -105 -400 105 400} {via Via4_YX}]
  }

  # Metal5 patch, relative to here, that holds a Via4 pad at x and the
  # TopVia1 pad on the column
  proc jog_patch {here x column} {
    set left [expr {min($x - 145, $column - 310) - $here}]
    set right [expr {max($x + 145, $column + 310) - $here}]
    return [list rect $left -310 $right 310]
  }

  # Build the steps of a lane wire
  # The wire starts at the channel buffer and ends at the strip buffer. The
  # TopMetal1 column turns down at the strip buffer's row, or higher where
  # the lane drops on Metal4 past a supply stripe (lanes.tcl).
  proc steps {net} {
    set column [[odb::dbIntProperty_find $net lane_column] getValue]
    set turn [[odb::dbIntProperty_find $net lane_turn] getValue]
    foreach iterm [$net getITerms] {
      if {[string match *_channel [[$iterm getInst] getName]]} {
        lassign [point $iterm] top_x top_y
      } else {
        lassign [point $iterm] bottom_x bottom_y
      }
    }

    set steps [stack_up $top_x $top_y]
    lappend steps [jog_patch $top_x $top_x $column]
    if {$top_x != $column} {
      lappend steps [list point $column $top_y]
    }
    lappend steps {via TopVia1EWNS} [list point $column $turn] {via TopVia1EWNS}
    lappend steps [jog_patch $column $bottom_x $column]
    if {$bottom_x != $column} {
      lappend steps [list point $bottom_x $turn]
    }
    lappend steps {via Via4_YX}
    if {$turn != $bottom_y} {
      lappend steps [list rect -105 [expr {$bottom_y - $turn - 400}] 105 400]
      lappend steps [list point $bottom_x $bottom_y]
    } else {
      lappend steps {rect -105 -400 105 400}
    }
    lappend steps {via Via3_XY} {rect -400 -105 400 105} {via Via2_YX} {rect -105 -400 105 400} {via Via1_YY}
    return $steps
  }

  # Lay the steps down as special wires, the pin ends or the rest
  # The placement check takes a cell under special Metal1 or Metal2 as
  # placed on a blocked layer (DPL-0010), and global routing checks the
  # placement twice. So the Via1, the Metal2 patch and the Via2 at each
  # buffer pin are held only for detailed routing (pin_ends).
  proc draw_special {net steps part} {
    set tech [[$net getBlock] getTech]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach step $steps {
      switch [lindex $step 0] {
        start {
          lassign $step - name x y
          set layer [$tech findLayer $name]
        }
        via {
          set via [$tech findVia [lindex $step 1]]
          set lower [expr {[[$via getBottomLayer] getName] in {Metal1 Metal2}}]
          if {$lower == ($part eq "pin_ends")} {
            odb::dbSBox_create $swire $via $x $y NONE
          }
          set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
        rect {
          lassign $step - x1 y1 x2 y2
          if {([$layer getName] eq "Metal2") == ($part eq "pin_ends")} {
            odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
              [expr {$x + $x2}] [expr {$y + $y2}] NONE
          }
        }
        point {
          lassign $step - next_x next_y
          set half [expr {[$layer getWidth] / 2}]
          if {$part ne "pin_ends"} {
            odb::dbSBox_create $swire $layer [expr {min($x, $next_x) - $half}] [expr {min($y, $next_y) - $half}] \
              [expr {max($x, $next_x) + $half}] [expr {max($y, $next_y) + $half}] NONE
          }
          set x $next_x
          set y $next_y
        }
      }
    }
  }

  # Encode the steps as an ordinary routed wire
  proc draw_ordinary {net steps} {
    set tech [[$net getBlock] getTech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach step $steps {
      switch [lindex $step 0] {
        start {
          $encoder newPath [$tech findLayer [lindex $step 1]] ROUTED
          $encoder addPoint [lindex $step 2] [lindex $step 3]
        }
        via {
          $encoder addTechVia [$tech findVia [lindex $step 1]]
        }
        rect {
          $encoder addRect {*}[lrange $step 1 4]
        }
        point {
          $encoder addPoint [lindex $step 1] [lindex $step 2]
        }
      }
    }
    $encoder end
  }

  proc lanes {block} {
    set nets {}
    foreach net [$block getNets] {
      if {[odb::dbIntProperty_find $net lane_column] ne "NULL"} {
        lappend nets $net
      }
    }
    return $nets
  }

  # Put back the size of lane buffers that repair changed
  # The via stacks land on the pins of sg13g2_buf_4, and the buffers are
  # fixed, so only the master can have changed.
  proc restore {block} {
    set master [[$block getDataBase] findMaster sg13g2_buf_4]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match lane_*_strip [$inst getName]] && [$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr count
      }
    }
    puts "lane wires: $count strip buffers put back to sg13g2_buf_4"
  }

  # Hold every lane as a special net
  proc hold {block} {
    restore $block
    set count [::shared::hold_wires [lanes $block] ::lane_wires::steps ::lane_wires::draw_special rest]
    puts "lane wires: $count lanes held as special nets"
    return $count
  }

  # Hold the pin ends of every held lane too, for detailed routing
  proc hold_pin_ends {block} {
    set count [::shared::hold_wires [lanes $block] ::lane_wires::steps ::lane_wires::draw_special pin_ends]
    puts "lane wires: pin ends of $count lanes held"
    return $count
  }

  # Release every lane as an ordinary net with an ordinary wire
  proc release {block} {
    set count 0
    foreach net [lanes $block] {
      $net destroySWires
      $net clearSpecial
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      draw_ordinary $net [steps $net]
      incr count
    }
    puts "lane wires: $count lanes released as ordinary nets"
    return $count
  }
}
