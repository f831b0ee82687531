# Supply columns across the slice channels

# Carry the top's columns across the channels
# Each column over a south slice joins the same column over the north slice,
# and runs on down over the channel to the strip, where it meets the strip's
# TopMetal2 straps that the VSS columns over a slice never reach. On the way
# it drops a via stack to each Metal1 rail and a TopVia2 array to each
# TopMetal2 strap of its net. pdngen cannot draw this, because the slices'
# halos hide the upper channel from the core grid and an instance grid ends
# at its slice's edge.
source [file join [file dirname [info script]] .. common columns.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round($columns::strap_width * $dbu)}]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set clearance [$top_metal1 getSpacing]

# Find the channels
# The channel under the south slices is as high as the one between the
# slice rows, since the floorplan places the header SRAMs a channel below.
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]
set channel_bottom [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMax}]]
set channel_top [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set south_edge [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set foot [expr {$south_edge - ($channel_top - $channel_bottom)}]
if {$channel_top <= $channel_bottom} {
  error "pdn_channel: no channel between the slice rows"
}

# Size a copy of a grid via to a length across its cut columns (X) or rows (Y)
# The copy keeps the cut, spacing and enclosures and takes as many cuts as
# fit, and at least the given number. It comes with its size along the axis,
# or is empty when no cut fits.
proc sized_via {template axis length {least 0}} {
  set block [ord::get_db_block]
  set params [$template getViaParams]
  set cut [$params get${axis}CutSize]
  set spacing [$params get${axis}CutSpacing]
  set enclosure [expr {max([$params get${axis}BottomEnclosure], [$params get${axis}TopEnclosure])}]
  set count [expr {max($least, ($length - 2 * $enclosure + $spacing) / ($cut + $spacing))}]
  if {$count < 1} {
    return ""
  }
  if {$axis eq "X"} {
    set name [regsub {_\d+_(\d+)_1_\d+_} [$template getName] "_${length}_\\1_1_${count}_"]
  } else {
    set name "[$template getName]_rows_$count"
  }
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    if {$axis eq "X"} {
      $params setNumCutCols $count
    } else {
      $params setNumCutRows $count
    }
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$template getViaGenerateRule]
    $via setViaParams $params
  }
  return [list $via [expr {$count * ($cut + $spacing) - $spacing + 2 * $enclosure}]]
}

# Take the vias of the grid
# The rail stack is a core grid crossing over a Metal1 rail, listed from
# Metal1 up, with the Metal5 filler that widens the landing of the TopVia1
# cuts. The strap via is a column's own crossing with a TopMetal2 strap.
set stack {}
set strap_via ""
set filler_height 0
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
      set via [$box getBlockVia]
      set cut [[[$via getViaParams] getCutLayer] getName]
      if {$cut eq "TopVia2"} {
        if {$strap_via eq "" && [$box getDX] == $column_width} {
          set strap_via $via
        }
      } elseif {![dict exists $stack $cut] && [regexp {_4000_440_} [$via getName]]} {
        dict set stack $cut $via
      }
    } elseif {!$filler_height && [$box getTechLayer] eq $metal5 && [$box getWireShapeType] eq "DRCFILL"} {
      set filler_height [$box getDY]
    }
  }
}
set cuts {Via1 Via2 Via3 Via4 TopVia1}
if {[llength [dict keys $stack]] != [llength $cuts] || !$filler_height || $strap_via eq ""} {
  error "pdn_channel: found no core grid via stack from Metal1 to TopMetal1 or no column via to TopMetal2"
}

# Size the rail stack to the column width
# The core grid's stacks are drawn for its 4.0 um stripes. Each copy keeps at
# least one cut column.
set column_stack [lmap cut $cuts {lindex [sized_via [dict get $stack $cut] X $column_width 1] 0}]

# Collect the supply shapes of both nets
set shapes {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend shapes $net_name,[[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Draw a column segment with its vias, unless it comes too near a stripe
# A stripe of the other net, or one of the same net that does not overlap the
# segment, must keep the spacing, corners included. A segment whose bottom
# may move (a foot) is shortened from below until it does. A stripe of the
# same net that overlaps the segment already drops its own via stacks and
# strap vias there, so the segment drops none where the two meet: two stacks
# on one rail 2 um apart would merge their cuts. A foot that must reach a
# strap (need_strap) is drawn only if it crosses one, in full or, at its top,
# in part.
proc extend_column {net_name x bottom top {movable 0} {need_strap 0}} {
  upvar shapes shapes column_width column_width clearance clearance column_stack column_stack \
    strap_via strap_via filler_height filler_height metal1 metal1 metal5 metal5 top_metal1 top_metal1
  set right [expr {$x + $column_width}]
  set covered {}
  set moved 1
  while {$moved} {
    set moved 0
    set covered {}
    foreach owner {VDD VSS} {
      foreach box [dict get $shapes $owner,TopMetal1] {
        lassign $box x0 y0 x1 y1
        if {$x0 >= $right + $clearance || $x1 <= $x - $clearance} {
          continue
        }
        if {$owner eq $net_name && $x0 < $right && $x1 > $x} {
          if {$y0 < $top && $y1 > $bottom} {
            lappend covered [list $y0 $y1]
          }
          continue
        }
        if {$y0 >= $top + $clearance || $y1 <= $bottom - $clearance} {
          continue
        }
        if {$movable && $y1 + $clearance < $top} {
          set bottom [expr {$y1 + $clearance}]
          set moved 1
          break
        }
        return {0 0}
      }
      if {$moved} {
        break
      }
    }
  }
  set vias {}
  set center [expr {$x + $column_width / 2}]
  foreach strap [dict get $shapes $net_name,TopMetal2] {
    lassign $strap x0 y0 x1 y1
    if {$x0 > $x || $x1 < $right || [covers $covered [expr {($y0 + $y1) / 2}]]} {
      continue
    }
    if {$y0 >= $bottom && $y1 <= $top} {
      lappend vias [list $strap_via [expr {($y0 + $y1) / 2}]]
    } elseif {$need_strap && $y0 >= $bottom && $y0 < $top && $y1 > $top} {
      # Take as many cut rows as the crossed part holds
      set partial [sized_via $strap_via Y [expr {$top - $y0}]]
      if {$partial ne ""} {
        lappend vias [list [lindex $partial 0] [expr {$y0 + [lindex $partial 1] / 2}]]
      }
    }
  }
  if {$need_strap && ![llength $vias]} {
    return {0 0}
  }
  set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
  odb::dbSBox_create $wire $top_metal1 $x $bottom $right $top STRIPE
  set drops 0
  foreach rail [dict get $shapes $net_name,Metal1] {
    lassign $rail x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    if {$y0 >= $bottom && $y1 <= $top && $x0 <= $x && $x1 >= $right && ![covers $covered $middle]} {
      foreach via $column_stack {
        odb::dbSBox_create $wire $via $center $middle STRIPE
      }
      odb::dbSBox_create $wire $metal5 $x [expr {$middle - $filler_height / 2}] $right \
        [expr {$middle + $filler_height / 2}] DRCFILL
      incr drops
    }
  }
  foreach via $vias {
    odb::dbSBox_create $wire [lindex $via 0] $center [lindex $via 1] STRIPE
  }
  return [list 1 $drops]
}

# Whether a height lies inside one of the spans
proc covers {spans y} {
  foreach span $spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Cross both channels
set crossings 0
set feet 0
set drops 0
foreach net_name {VDD VSS} {
  set south_top {}
  set south_bottom {}
  set north_bottom {}
  foreach box [dict get $shapes $net_name,TopMetal1] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 != $column_width} {
      continue
    }
    if {$y0 >= $foot && $y1 > $south_edge && $y1 <= $channel_bottom} {
      if {![dict exists $south_top $x0] || $y1 > [dict get $south_top $x0]} {
        dict set south_top $x0 $y1
      }
      if {![dict exists $south_bottom $x0] || $y0 < [dict get $south_bottom $x0]} {
        dict set south_bottom $x0 $y0
      }
    }
    if {$y0 >= $channel_top && (![dict exists $north_bottom $x0] || $y0 < [dict get $north_bottom $x0])} {
      dict set north_bottom $x0 $y0
    }
  }
  dict for {x top} $south_top {
    if {[dict exists $north_bottom $x]} {
      lassign [extend_column $net_name $x $top [dict get $north_bottom $x]] drawn dropped
      incr crossings $drawn
      incr drops $dropped
    }
    lassign [extend_column $net_name $x $foot [dict get $south_bottom $x] 1] drawn dropped
    incr feet $drawn
    incr drops $dropped
  }
}
# Feed the strip's top rows from under the slices' own supply columns
# The south slices' halos keep the strip's stripes out of its top two rows,
# where the north lanes turn down to their strip buffers, so the top's feet
# alone, one a net every 150.88 um, fed those rows' rails. The slices' own
# supply columns are kept free of lanes too, so a foot under each of them
# halves that span. It reaches up into the slice onto the strap above it
# and joins every TopMetal2 strap that it crosses, so that it is fed as
# firmly as a column's foot. A foot fed through part of one strap left the
# rails of those rows carrying current from the columns' feet to its own.
set slice_feet 0
foreach slice $slices {
  set box [$slice getBBox]
  if {[$box yMin] != $south_edge} {
    continue
  }
  set width [[$slice getMaster] getWidth]
  foreach mterm [[$slice getMaster] getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $top_metal1 || [$shape getDX] != $column_width} {
          continue
        }
        if {[$slice getOrient] eq "R0"} {
          set x [expr {[$box xMin] + [$shape xMin]}]
        } elseif {[$slice getOrient] eq "MY"} {
          set x [expr {[$box xMin] + $width - [$shape xMax]}]
        } else {
          error "pdn_channel: [$slice getName] stands in [$slice getOrient], neither R0 nor MY"
        }

        # Reach 4 um onto the slice's strap
        set reach [expr {[$box yMin] + [$shape yMin] + 2 * $column_width}]
        lassign [extend_column $net_name $x $foot $reach 1 1] drawn dropped
        incr slice_feet $drawn
        incr drops $dropped
      }
    }
  }
}

# Widen the top's columns over the slices to 4.0 um
# They carry the strip's current down over the south slices, and a lane
# wire two columns away still stands 3.74 um from them. pdngen draws
# them at the straps' width, on the tracks of the column plan, and the
# crossings and feet keep that width, which leaves the lane repeaters beside
# them their places.
set wide [expr {round(4.0 * $dbu)}]
set widened 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1 || [$box getDX] != $column_width} {
        continue
      }
      set over 0
      foreach slice $slices {
        set bounds [$slice getBBox]
        if {[$box xMin] >= [$bounds xMin] && [$box xMax] <= [$bounds xMax] && [$box yMax] > [$bounds yMin] \
            && [$box yMin] < [$bounds yMax] && [$box yMax] - [$box yMin] > 1000 * $dbu} {
          set over 1
        }
      }
      if {!$over} {
        continue
      }
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      odb::dbSBox_create $wire $top_metal1 [expr {$center - $wide / 2}] [$box yMin] [expr {$center + $wide / 2}] \
        [$box yMax] STRIPE
      odb::dbSBox_destroy $box
      incr widened
    }
  }
}

puts [format "pdn_channel: %d columns cross the channel between the slice rows and %d the one under the south\
  slices, %d feet stand under the slices' own columns, with %d rail drops; %d columns widened over the slices" \
  $crossings $feet $slice_feet $drops $widened]
if {!$crossings || !$drops} {
  error "pdn_channel: no supply column crosses the channel"
}
