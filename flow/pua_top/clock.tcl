# Top clock tree follow-up

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] shared.tcl]

# Split the loads of clock buffers that drive more than 8
# The tree builder buffers no branch of a short H-tree, so the first buffer
# of a compact tree drove all of its 16 or 32 leaf buffers, over the kit's
# fanout limit of 8. Each group of at most 8 loads, taken in order of angle
# around the driver, gets a buffer of the driver's size at its centre.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set ordered {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend ordered [list [expr {atan2($y - $driver_y, $x - $driver_x)}] $iterm]
  }
  set ordered [lsort -real -index 0 $ordered]
  set groups [expr {([llength $ordered] + 7) / 8}]
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    incr split_count
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_split_buffer_$split_count]
    set split [odb::dbNet_create $block clock_split_$split_count]
    $split setSigType CLOCK
    shared::buffer_sinks $buffer $split $net [lmap member $members {lindex $member 1}]
  }
}

# Keep the clock buffers off the strip's top rows
# The strip's TopMetal1 stripes end 14 um below the south slices, under the
# rows where the north lanes turn down, so the Metal1 rails of those rows
# and of the row below them are fed only by the feet under the slices'
# supply columns, about 75 um apart, and carry their cells' current along
# the rail to them. Clock buffers draw most there: with three of the
# crossbar's 16-drive clock buffers between two feet, the rail under them
# carried 0.24 mA at 1.25 times the workload, 1.089 times the current
# density limit (run top_stripe_ends). Every clock buffer of the top's own
# trees goes down below those rows, and legalization finds it a site there.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_rows_top [expr {[[[$block findInst u_slice0] getBBox] yMin] - 14 * $dbu - $row_height}]
set lowered {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  set box [$inst getBBox]
  if {$drives_clock && [$box yMax] > $strip_rows_top && [$box yMin] < [[[$block findInst u_slice0] getBBox] yMin]} {
    # Four rows down, so that legalization finds a site below the limit
    # rather than the nearest one, which lay back in those rows
    $inst setLocation [$box xMin] [expr {$strip_rows_top - 4 * $row_height - [$box getDY]}]
    lappend lowered $inst
  }
}
global_connect
detailed_placement
set still 0
foreach inst $lowered {
  if {[[$inst getBBox] yMax] > $strip_rows_top} {
    incr still
  }
}
puts "clock: [llength $lowered] clock buffers moved below the strip's top rows, $still of them back in those rows"
estimate_parasitics -placement
puts "clock: $split_count buffers added under clock buffers that drove more than 8"

# Read the slices' clock latency from their timing views
# Each view gives the latency from its clock pin to its registers as the
# min_clock_tree_path and max_clock_tree_path arcs of core_clk. The middle
# of the two is what sign-off's mean arrival takes for a register.
proc slice_latency {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-+0-9.eE]+)"\)} $text -> value($side)]} {
      error "clock: no ${side}_clock_tree_path for core_clk in $view"
    }
  }
  return [expr {($value(min) + $value(max)) / 2 * 1e-9}]
}
foreach corner {slow fast} {
  set latency($corner) [slice_latency $::env(TOP_SLICE_VIEWS)/pua_slice_$corner.lib]
}

# Report the top's registers against the slices' registers
# The tree is not delayed to the slices' latency. Flat timing of release 1.0
# gave the boundary its least margin in hold, 0.159 ns into the slices and
# 0.219 ns out of them at the fast corner (0.585 and 0.617 ns at the slow
# one), with setup over 4 ns in every boundary class. Moving the top's
# registers later by a gap adds it to hold into the slices and takes it from
# hold out of them, so balancing the fast corner's gap of about 0.2 ns would
# leave about 0.02 ns out of the slices, where staying early keeps 0.159 ns.
# A slice register's arrival is the arrival at its slice pin plus the view's
# latency. Times are in seconds.
set top [lindex [::clock_arrival::measure core_clk] 2]
foreach corner {slow fast} {
  set sum 0.0
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set vertex [lindex [[sta::find_pin $name/core_clk] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner] + $latency($corner)}]
  }
  set slices [expr {$sum / 4}]
  puts [format "clock: %s corner: top registers %.3f ns, slice registers %.3f ns, %.3f ns after the top's" \
    $corner [expr {[dict get $top $corner] * 1e9}] [expr {$slices * 1e9}] [expr {($slices - [dict get $top $corner]) * 1e9}]]
}

# Read the constraints again against the built tree
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Repair setup and hold on the propagated clock
estimate_parasitics -placement
repair_timing_helper

# Put back any strip buffer that repair resized
# The strip buffers are firm, so a larger one overlaps its neighbour and
# legalization fails (DPL-0033).
source [file join [file dirname [info script]] lane_wires.tcl]
lane_wires::restore $block
detailed_placement
check_placement -verbose
