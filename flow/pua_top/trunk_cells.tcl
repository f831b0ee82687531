# Clock trunk cells

# Place a buffer at the clock port, the root buffer at the foot of the
# vertical channel, a buffer beside each slice clock port and the top's own
# tap, and wire the trunk nets
# The port buffer keeps the port's load small and gives the long wire to the
# root a driver's diffusion against antenna charge. The root stands in the
# strip's third row under the channel, below the two rows where the north
# lanes turn down. Its output climbs the channel on
# Metal4 to a Metal5 bar in the channel between the slice rows, which feeds
# the north slices' buffers, and a Metal5 bar in the root's row feeds the
# south slices' buffers and the tap. Each slice buffer stands right under
# its slice pin, so its stub is one straight Metal4 wire. Every position is
# checked against the supply wires, the drawn lanes and the macros, so that
# the drawn trunk keeps twice the minimum spacing from them.
source [file join [file dirname [info script]] trunk_wires.tcl]
source [file join [file dirname [info script]] lane_wires.tcl]
source [file join [file dirname [info script]] shared.tcl]

# Hook scripts run inside a procedure, so the procedures below keep what
# they share in this namespace.
namespace eval trunk_cells {
  variable obstacles {}
  variable bucket
  variable bucket_size 10000
  variable area {}

  # Keep drawn wires this far from other metal
  # The trunk check asks for 0.42 um, twice the minimum spacing.
  variable clearance 500

  # True if a box lies in the area that the trunk can reach
  proc near {x1 y1 x2 y2} {
    variable area
    lassign $area west east bottom
    return [expr {($x2 >= $west && $x1 <= $east) || $y1 <= $bottom}]
  }

  proc keep {layer x1 y1 x2 y2 owner} {
    variable obstacles
    variable bucket
    variable bucket_size
    if {$layer ni {Metal4 Metal5} || ![near $x1 $y1 $x2 $y2]} {
      return
    }
    set index [llength $obstacles]
    lappend obstacles [list $layer $x1 $y1 $x2 $y2 $owner]
    for {set i [expr {$x1 / $bucket_size}]} {$i <= $x2 / $bucket_size} {incr i} {
      for {set j [expr {$y1 / $bucket_size}]} {$j <= $y2 / $bucket_size} {incr j} {
        lappend bucket($layer,$i,$j) $index
      }
    }
  }

  proc keep_via {via x y owner} {
    foreach box [$via getBoxes] {
      keep [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
    }
  }

  # First obstacle within the clearance of a box, or nothing
  # An owner in the skip list is passed over, such as the slice whose pin a
  # stub lands on.
  proc blocked {layer x1 y1 x2 y2 {skip {}}} {
    variable obstacles
    variable bucket
    variable bucket_size
    variable clearance
    for {set i [expr {($x1 - $clearance) / $bucket_size}]} {$i <= ($x2 + $clearance) / $bucket_size} {incr i} {
      for {set j [expr {($y1 - $clearance) / $bucket_size}]} {$j <= ($y2 + $clearance) / $bucket_size} {incr j} {
        if {![info exists bucket($layer,$i,$j)]} {
          continue
        }
        foreach index $bucket($layer,$i,$j) {
          lassign [lindex $obstacles $index] - a1 b1 a2 b2 owner
          if {$owner ni $skip && $x1 < $a2 + $clearance && $x2 > $a1 - $clearance \
              && $y1 < $b2 + $clearance && $y2 > $b1 - $clearance} {
            return $owner
          }
        }
      }
    }
    return ""
  }

  # First owner that blocks the metal of a wire plan
  proc plan_blocked {plan {skip {}}} {
    foreach box [trunk_wires::metal [ord::get_db_tech] $plan] {
      set owner [blocked {*}$box $skip]
      if {$owner ne ""} {
        return $owner
      }
    }
    return ""
  }

  # Via points of a pin, for the cell at a location and orientation
  # A point lies on the 0.48 by 0.42 um track grid, or at a given x, with its
  # Via1 pad inside one rectangle of the pin.
  proc via_points {master pin x y orient {at_x ""}} {
    set width [$master getWidth]
    set height [$master getHeight]
    set points {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        set x1 [expr {$x + $x1 + 105}]
        set x2 [expr {$x + $x2 - 105}]
        set y1 [expr {$y + $y1 + 145}]
        set y2 [expr {$y + $y2 - 145}]
        set xs {}
        if {$at_x eq ""} {
          for {set px [expr {($x1 + 479) / 480 * 480}]} {$px <= $x2} {incr px 480} {
            lappend xs $px
          }
        } elseif {$at_x >= $x1 && $at_x <= $x2} {
          lappend xs $at_x
        }
        foreach px $xs {
          for {set py [expr {($y1 + 419) / 420 * 420}]} {$py <= $y2} {incr py 420} {
            lappend points [list $px $py]
          }
        }
      }
    }
    return $points
  }

  # Spans of a row taken by fixed or firm cells
  proc taken_spans {row} {
    set spans {}
    lassign [$row getOrigin] - y
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < $y + [[$row getSite] getHeight] && [$box yMax] > $y} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    return $spans
  }

  proc span_free {spans x1 x2} {
    foreach span $spans {
      if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
        return 0
      }
    }
    return 1
  }

  # Place a buffer under a slice pin, in the first row that holds it
  # Its output via is on the pin's x, so that the stub climbs straight to the
  # pin, and its input's bar to the trunk must be clear too. The slices stand
  # half a Metal4 track off the top's grid, so the output via is off the grid
  # too, on one of the buffer's output fingers. The result is
  # {row left output_x bar_y input_x}.
  proc under_pin {slice rows master trunk_x extra_spans} {
    set box [[$slice findITerm core_clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row $rows {
      set spans [concat [taken_spans $row] $extra_spans]
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] origin row_y
      set first [expr {$origin + ($x - [$master getWidth] - $origin) / $site * $site}]
      for {set left $first} {$left <= $x} {incr left $site} {
        if {![span_free $spans $left [expr {$left + [$master getWidth]}]]} {
          continue
        }
        foreach output [via_points $master X $left $row_y [$row getOrient] $x] {
          lassign $output output_x bar_y
          foreach input [via_points $master A $left $row_y [$row getOrient]] {
            lassign $input input_x input_y
            if {$input_y != $bar_y || abs($input_x - $x) < 1440} {
              continue
            }
            set plan [list \
              [list [list pin $x $bar_y] {up} [list point $x $pin_y]] \
              [list [list pin $input_x $bar_y] {up} {via4} [list point $trunk_x $bar_y]]]
            if {[plan_blocked $plan [list [$slice getName]]] eq ""} {
              return [list $row $left $x $bar_y $input_x]
            }
          }
        }
      }
    }
    return {}
  }

  # Place a cell as a fixed part of the trunk
  proc place_fixed {inst row x} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
  }

  # Keep a pin's via point on it
  proc store_point {iterm x y} {
    odb::dbIntProperty_create $iterm trunk_x $x
    odb::dbIntProperty_create $iterm trunk_y $y
  }

  proc um {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster sg13g2_buf_8]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set slice_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]

# Find the slices and the channels
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slice($name) [$block findInst $name]
  set box [[$slice($name) findITerm core_clk] getBBox]
  set clock_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
set channel_west [expr {max([[$slice(u_slice0) getBBox] xMax], [[$slice(u_slice1) getBBox] xMax])}]
set channel_east [expr {min([[$slice(u_slice2) getBBox] xMin], [[$slice(u_slice3) getBBox] xMin])}]
set channel_middle [expr {($channel_west + $channel_east) / 2}]
set strip_top [expr {min([[$slice(u_slice0) getBBox] yMin], [[$slice(u_slice3) getBBox] yMin])}]
set between_bottom [expr {max([[$slice(u_slice0) getBBox] yMax], [[$slice(u_slice3) getBBox] yMax])}]
set between_top [expr {min([[$slice(u_slice1) getBBox] yMin], [[$slice(u_slice2) getBBox] yMin])}]

# Find the foot row and the rows between the slice rows
set strip_rows [shared::rows_between $block [[$block getCoreArea] yMin] $strip_top]
set foot_row [lindex $strip_rows 2]
set port_row [lindex $strip_rows end]
set between_rows [shared::rows_between $block $between_bottom $between_top]

# Collect the supply wires that the trunk must keep clear of
# Only those near the slice columns' inner ends and in the bottom margin,
# where the port wire runs, can be in the way.
set core_bottom [[$block getCoreArea] yMin]
set trunk_cells::area [list [expr {$clock_x(u_slice0) - 100 * $dbu}] [expr {$clock_x(u_slice3) + 100 * $dbu}] $core_bottom]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![trunk_cells::near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        trunk_cells::keep_via $via {*}[$box getViaXY] [$net getName]
      } else {
        trunk_cells::keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}
set supply_count [llength $trunk_cells::obstacles]

# Add the lanes as lane_wires.tcl will draw them
foreach net [lane_wires::lanes $block] {
  set layer ""
  foreach step [lane_wires::steps $net] {
    switch [lindex $step 0] {
      start {
        lassign $step - layer x y
      }
      via {
        set via [$tech findVia [lindex $step 1]]
        trunk_cells::keep_via $via $x $y [$net getName]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
      }
      rect {
        lassign $step - x1 y1 x2 y2
        trunk_cells::keep $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] [$net getName]
      }
      point {
        lassign $step - next_x next_y
        set lane_half [expr {[[$tech findLayer $layer] getWidth] / 2}]
        trunk_cells::keep $layer [expr {min($x, $next_x) - $lane_half}] [expr {min($y, $next_y) - $lane_half}] \
          [expr {max($x, $next_x) + $lane_half}] [expr {max($y, $next_y) + $lane_half}] [$net getName]
        set x $next_x
        set y $next_y
      }
    }
  }
}

# Add the macros and the other block pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach layer {Metal4 Metal5} {
      trunk_cells::keep $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "core_clk"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      trunk_cells::keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]
    }
  }
}
puts "trunk cells: [llength $trunk_cells::obstacles] shapes to keep clear of, $supply_count of them supply wires"

# Place the port buffer in the bottom row over the clock port
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set feed_track [expr {$core_bottom / 2 / 420 * 420}]
lassign [$port_row getOrigin] port_origin port_row_y
set port_spans [trunk_cells::taken_spans $port_row]
set site [[$port_row getSite] getWidth]
set port_choice {}
set first [expr {$port_origin + ($port_x - [$port_master getWidth] - $port_origin) / $site * $site}]
for {set left $first} {$left <= $port_x && ![llength $port_choice]} {incr left $site} {
  if {![trunk_cells::span_free $port_spans $left [expr {$left + [$port_master getWidth]}]]} {
    continue
  }
  foreach input [trunk_cells::via_points $port_master A $left $port_row_y [$port_row getOrient] $port_x] {
    lassign $input - input_y
    foreach output [trunk_cells::via_points $port_master X $left $port_row_y [$port_row getOrient]] {
      lassign $output output_x output_y
      if {abs($output_x - $port_x) < 1440 || [llength $port_choice]} {
        continue
      }
      set plan [list [list [list begin Metal4 $port_x $port_y] [list point $port_x $input_y] {down}] \
        [list [list pin $output_x $output_y] {up} [list point $output_x $feed_track] {via4}]]
      if {[trunk_cells::plan_blocked $plan] eq ""} {
        set port_choice [list $left $input_y $output_x $output_y]
      }
    }
  }
}
if {![llength $port_choice]} {
  error "trunk cells: no clear place for the port buffer over the clock port"
}
lassign $port_choice port_left port_input_y port_output_x port_output_y

# Choose the root and the trunk's x in the channel
# The feed from the port buffer crosses to the channel on Metal5 in the
# bottom margin, which holds no rail, and climbs Metal4 to the root's input.
# The trunk climbs Metal4 from the root's output. Both climbs must be clear
# up to the channel between the slice rows.
lassign [$foot_row getOrigin] foot_origin foot_row_y
set foot_orient [$foot_row getOrient]
set foot_spans [trunk_cells::taken_spans $foot_row]
set root_choice {}
for {set step 0} {$step * $site < ($channel_east - $channel_west) / 2 && ![llength $root_choice]} {incr step} {
  foreach offset [list [expr {$step * $site}] [expr {-$step * $site}]] {
    set left [expr {$foot_origin + ($channel_middle - [$root_master getWidth] / 2 + $offset - $foot_origin) / $site * $site}]
    set right [expr {$left + [$root_master getWidth]}]
    if {![trunk_cells::span_free $foot_spans $left $right] || $left < $channel_west || $right > $channel_east} {
      continue
    }
    set inputs [trunk_cells::via_points $root_master A $left $foot_row_y $foot_orient]
    foreach output [trunk_cells::via_points $root_master X $left $foot_row_y $foot_orient] {
      lassign $output trunk_x foot_y
      foreach input $inputs {
        lassign $input input_x input_y
        if {$input_y != $foot_y || abs($input_x - $trunk_x) < 1440 || [llength $root_choice]} {
          continue
        }
        set plan [list \
          [list [list pin $trunk_x $foot_y] {up} [list point $trunk_x [expr {$between_top - 2000}]]] \
          [list [list pin $port_output_x $port_output_y] {up} [list point $port_output_x $feed_track] {via4} \
            [list point $input_x $feed_track] {via4} [list point $input_x $foot_y] {down}]]
        if {[trunk_cells::plan_blocked $plan] eq ""} {
          set root_choice [list $left $trunk_x $foot_y $input_x]
        }
      }
    }
    if {[llength $root_choice]} {
      break
    }
  }
}
if {![llength $root_choice]} {
  error "trunk cells: no clear place for the root in the channel"
}
lassign $root_choice root_left trunk_x foot_y root_input_x
lappend foot_spans [list $root_left [expr {$root_left + [$root_master getWidth]}]]

# Place the south slices' buffers in the root's row
set choices [dict create]
foreach name {u_slice0 u_slice3} {
  set choice [trunk_cells::under_pin $slice($name) [list $foot_row] $slice_master $trunk_x $foot_spans]
  if {![llength $choice] || [lindex $choice 3] != $foot_y} {
    error "trunk cells: no clear place for the buffer of $name in the root's row"
  }
  dict set choices $name $choice
  lappend foot_spans [list [lindex $choice 1] [expr {[lindex $choice 1] + [$slice_master getWidth]}]]
}

# Place the north slices' buffers in one row between the slice rows
# The highest row where both fit gives the shortest stubs.
set branch_row ""
foreach row $between_rows {
  set pair [dict create]
  foreach name {u_slice1 u_slice2} {
    set choice [trunk_cells::under_pin $slice($name) [list $row] $slice_master $trunk_x {}]
    if {[llength $choice]} {
      dict set pair $name $choice
    }
  }
  if {[dict size $pair] == 2 && [lindex [dict get $pair u_slice1] 3] == [lindex [dict get $pair u_slice2] 3]} {
    set branch_row $row
    set choices [dict merge $choices $pair]
    break
  }
}
if {$branch_row eq ""} {
  error "trunk cells: no row between the slice rows holds both north buffers with a clear bar"
}
set branch_y [lindex [dict get $choices u_slice1] 3]

# Place the tap beside the root, its input on the foot bar
set tap_choice {}
for {set step 0} {$step < 40 && ![llength $tap_choice]} {incr step} {
  foreach left [list [expr {$root_left + [$root_master getWidth] + $step * $site}] \
      [expr {$root_left - [$tap_master getWidth] - $step * $site}]] {
    if {![trunk_cells::span_free $foot_spans $left [expr {$left + [$tap_master getWidth]}]]} {
      continue
    }
    foreach input [trunk_cells::via_points $tap_master A $left $foot_row_y $foot_orient] {
      lassign $input input_x input_y
      if {$input_y == $foot_y && abs($input_x - $root_input_x) >= 1440 && ![llength $tap_choice]} {
        set tap_choice [list $left $input_x]
      }
    }
  }
}
if {![llength $tap_choice]} {
  error "trunk cells: no place for the tap beside the root"
}

# Create the cells and nets
set port_net [$port getNet]
set feed_net [odb::dbNet_create $block clock_feed]
set trunk_net [odb::dbNet_create $block clock_trunk]
set top_net [odb::dbNet_create $block clock_top]
set port_buffer [odb::dbInst_create $block $port_master clock_port]
set root [odb::dbInst_create $block $root_master clock_root]
set tap [odb::dbInst_create $block $tap_master clock_tap]
trunk_cells::place_fixed $port_buffer $port_row $port_left
trunk_cells::place_fixed $root $foot_row $root_left
trunk_cells::place_fixed $tap $foot_row [lindex $tap_choice 0]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $feed_net
[$root findITerm A] connect $feed_net
[$root findITerm X] connect $trunk_net
[$tap findITerm A] connect $trunk_net
[$tap findITerm X] connect $top_net
trunk_cells::store_point [$port_buffer findITerm A] $port_x $port_input_y
trunk_cells::store_point [$port_buffer findITerm X] $port_output_x $port_output_y
trunk_cells::store_point [$root findITerm X] $trunk_x $foot_y
trunk_cells::store_point [$root findITerm A] $root_input_x $foot_y
trunk_cells::store_point [$tap findITerm A] [lindex $tap_choice 1] $foot_y
odb::dbStringProperty_create $port_net trunk_role port
odb::dbStringProperty_create $feed_net trunk_role feed
odb::dbStringProperty_create $trunk_net trunk_role trunk
set trunk_cells [list $port_buffer $root $tap]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  lassign [dict get $choices $name] row left x y input_x
  set buffer [odb::dbInst_create $block $slice_master clock_$name]
  set stub [odb::dbNet_create $block clock_stub_$name]
  trunk_cells::place_fixed $buffer $row $left
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm X] connect $stub
  set pin [$slice($name) findITerm core_clk]
  $pin disconnect
  $pin connect $stub
  trunk_cells::store_point [$buffer findITerm X] $x $y
  trunk_cells::store_point [$buffer findITerm A] $input_x $y
  odb::dbStringProperty_create $stub trunk_role stub
  lappend trunk_cells $buffer
}
odb::dbIntProperty_create $block trunk_feed_y $feed_track
odb::dbIntProperty_create $block trunk_branch_y $branch_y

# Check the whole trunk as it will be drawn
set trunk_nets [trunk_nets]
foreach net $trunk_nets {
  set skip {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend skip [[$iterm getInst] getName]
    }
  }
  set owner [trunk_cells::plan_blocked [trunk_wires::plan $net] $skip]
  if {$owner ne ""} {
    error "trunk cells: net [$net getName] would come within [trunk_cells::um $trunk_cells::clearance] um of $owner"
  }
}

# Keep repair off the trunk
# The supplies are connected first, since global_connect skips dont_touch
# cells.
global_connect
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
}

# Report the trunk
puts "trunk cells: port buffer at [trunk_cells::um $port_x], root at [trunk_cells::um $trunk_x] [trunk_cells::um $foot_y], branch bar at y [trunk_cells::um $branch_y], feed at y [trunk_cells::um $feed_track]"
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  lassign [dict get $choices $name] row left x y
  set box [[$slice($name) findITerm core_clk] getBBox]
  puts "trunk cells: buffer of $name at [trunk_cells::um $x] [trunk_cells::um $y], stub [trunk_cells::um [expr {abs([$box yMin] - $y)}]] um"
}
puts "trunk cells: [llength $trunk_nets] trunk nets: [lmap net $trunk_nets {$net getName}]"
