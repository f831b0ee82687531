# Lane buffers of the north slices

# Give each north-slice pin a buffer in the channel and one in the strip
# The lane between them runs on the pin's own TopMetal1 column over the south
# slice, and lane_wires.tcl draws it before global routing. A slice output
# drives only the stub to its channel buffer. The buffers are fixed, because
# the drawn lane ends on their pins.
source [file join [file dirname [info script]] .. common columns.tcl]
source [file join [file dirname [info script]] lane_wires.tcl]
source [file join [file dirname [info script]] shared.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set width [$buffer_master getWidth]
set site [expr {round(0.48 * $dbu)}]
set pitch [expr {round($columns::pitch * $dbu)}]
set offset [expr {round($columns::offset * $dbu)}]

# Find the slice rows
set slices [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]]
set north [lrange $slices 2 3]
set south [lrange $slices 0 1]
set channel_bottom [tcl::mathfunc::max {*}[lmap slice $south {[$slice getBBox] yMax}]]
set channel_top [tcl::mathfunc::min {*}[lmap slice $north {[$slice getBBox] yMin}]]
set strip_top [tcl::mathfunc::min {*}[lmap slice $south {[$slice getBBox] yMin}]]

# Take every full row of the channel and the top two of the strip
set channel_rows [shared::rows_between $block $channel_bottom $channel_top]
set strip_rows [lrange [shared::rows_between $block [[$block getCoreArea] yMin] $strip_top] 0 1]
if {[llength $channel_rows] < 4 || [llength $strip_rows] != 2} {
  error "lanes: [llength $channel_rows] channel rows and [llength $strip_rows] strip rows found"
}

# Collect what already stands in those rows
set taken [dict create]
foreach row [concat $channel_rows $strip_rows] {
  dict set taken [$row getName] {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [concat $channel_rows $strip_rows] {
    lassign [$row getOrigin] x y
    if {[$box yMin] < $y + [[$row getSite] getHeight] && [$box yMax] > $y} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

# Find a row where a buffer can stand with its lane pin at x
# A row is free when the buffer's sites and the lane's Metal5 jog from the
# column are clear there. Rows are tried in turn from the given one.
proc lane_slot {rows first x column pin} {
  upvar taken taken jogs jogs width width
  set count [llength $rows]
  for {set index 0} {$index < $count} {incr index} {
    set row [lindex $rows [expr {($first + $index) % $count}]]
    lassign [$row getOrigin] origin y
    lassign [lane_wires::offset $pin [$row getOrient]] dx dy
    set left [expr {$x - $dx}]
    if {$left < $origin || $left + $width > $origin + [[$row getSite] getWidth] * [$row getSiteCount]} {
      continue
    }
    set clear 1
    foreach span [dict get $taken [$row getName]] {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    set jog [list [expr {min($x, $column) - 800}] [expr {max($x, $column) + 800}]]
    foreach span [dict get $jogs [$row getName]] {
      if {[lindex $jog 0] < [lindex $span 1] && [lindex $jog 1] > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict lappend taken [$row getName] [list $left [expr {$left + $width}]]
      dict lappend jogs [$row getName] $jog
      return [list $row $left [expr {$y + $dy}]]
    }
  }
  return {}
}

# Place a lane end's buffer at the first free via x of a list
# Positions within 0.96 um of the given slice pins, other lane stacks or
# supply stripes are skipped.
proc lane_end {buffer pin rows first column candidates avoid keep_out} {
  upvar taken taken jogs jogs width width
  foreach x $candidates {
    set clear 1
    foreach other $avoid {
      if {abs($x - $other) < 960} {
        set clear 0
        break
      }
    }
    foreach span $keep_out {
      if {$x > [lindex $span 0] - 960 && $x < [lindex $span 1] + 960} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    set slot [lane_slot $rows $first $x $column $pin]
    if {[llength $slot]} {
      lassign $slot row left y
      $buffer setOrient [$row getOrient]
      $buffer setLocation $left [lindex [$row getOrigin] 1]
      $buffer setPlacementStatus FIRM
      return [list $x $y]
    }
  }
  error "lanes: no place for [$buffer getName]"
}

# Via x positions on the site grid, nearest first
# The first two stand between the lane's column and the next, so that the
# slice pins on the columns keep a straight way out on Metal4.
proc lane_candidates {column reach} {
  upvar site site
  set xs {}
  foreach shift {1640 -1640 4920 -4920} {
    lappend xs [expr {$site * round(double($column + $shift) / $site)}]
  }
  set base [expr {$site * round(double($column) / $site)}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach x [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
      if {$x ni $xs} {
        lappend xs $x
      }
    }
  }
  return $xs
}

# Gather the lane pins, west to east, each with its column
set lanes {}
foreach slice $north {
  set box [$slice getBBox]
  set mirrored [expr {[$slice getOrient] eq "MY"}]
  foreach iterm [$slice getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "core_clk"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set column [expr {round(double($middle - $offset) / $pitch)}]
    set local [expr {$mirrored ? ([$box xMax] - $middle) : ($middle - [$box xMin])}]
    set own_column [expr {round(double($local - $offset) / $pitch)}]
    if {[columns::is_reserved $own_column]} {
      error "lanes: [$slice getName]/$pin is on reserved column $own_column"
    }
    lappend lanes [list [expr {$offset + $column * $pitch}] $iterm]
  }
}
set lanes [lsort -integer -index 0 $lanes]

# Find the north slices' pins and the supply stripes that cross the channel
proc pin_positions {slices} {
  set xs {}
  foreach slice $slices {
    foreach iterm [$slice getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return $xs
}
set north_pins [pin_positions $north]
set supply [lane_wires::supply_shapes $block]
set channel_stripes {}
foreach shape $supply {
  lassign $shape x1 y1 x2 y2
  if {$y1 < $channel_top && $y2 > $channel_bottom} {
    lappend channel_stripes [list $x1 $x2]
  }
}

# Split each lane into stub, lane and the net inside the top
set jogs [dict create]
foreach row [concat $channel_rows $strip_rows] {
  dict set jogs [$row getName] {}
}
set channel_used {}
set count 0
foreach entry $lanes {
  lassign $entry column iterm
  set slice [$iterm getInst]
  set net [$iterm getNet]
  set name "lane_[$slice getName]_[regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]"
  set stub [odb::dbNet_create $block "${name}_stub"]
  set lane [odb::dbNet_create $block $name]
  set channel_buffer [odb::dbInst_create $block $buffer_master "${name}_channel"]
  set strip_buffer [odb::dbInst_create $block $buffer_master "${name}_strip"]
  $iterm disconnect
  $iterm connect $stub
  if {[$iterm getIoType] eq "OUTPUT"} {
    [$channel_buffer findITerm A] connect $stub
    [$channel_buffer findITerm X] connect $lane
    [$strip_buffer findITerm A] connect $lane
    [$strip_buffer findITerm X] connect $net
    lassign {X A} channel_pin strip_pin
  } else {
    [$strip_buffer findITerm A] connect $net
    [$strip_buffer findITerm X] connect $lane
    [$channel_buffer findITerm A] connect $lane
    [$channel_buffer findITerm X] connect $stub
    lassign {A X} channel_pin strip_pin
  }

  # Place the channel buffer, spread over the channel rows
  lassign [lane_end $channel_buffer $channel_pin $channel_rows [expr {$count % [llength $channel_rows]}] \
    $column [lane_candidates $column 4920] [concat $north_pins $channel_used] $channel_stripes] x y
  lappend channel_used $x

  # Place the strip buffer in one of the strip's top two rows
  # The strip's TopMetal1 stripes stop under those rows (pdn.tcl), so the
  # column turns down right at the buffer's row.
  lassign [lane_end $strip_buffer $strip_pin $strip_rows [expr {$count % [llength $strip_rows]}] \
    $column [lane_candidates $column 4920] {} {}] x y
  set box [list [expr {$column - 820}] [expr {$y - 820}] [expr {$column + 820}] $strip_top]
  if {[lane_wires::crowded $box $supply 1640]} {
    error "lanes: a supply stripe stands in the way of $name at [expr {double($column) / $dbu}]"
  }
  set turn $y
  odb::dbIntProperty_create $lane lane_column $column
  odb::dbIntProperty_create $lane lane_turn $turn
  incr count
}

# Keep repair off the channel buffers, the stubs and the lanes
# The strip buffers stay free, because repair cannot buffer a net that has a
# dont_touch load (RSZ-3006). lane_wires.tcl puts back the size of any strip
# buffer that repair changed. The supplies are connected first, since
# global_connect skips dont_touch cells.
global_connect
foreach inst [$block getInsts] {
  if {[string match lane_*_channel [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match lane_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "lanes: $count lanes with buffers in [llength $channel_rows] channel rows and [llength $strip_rows] strip rows"
