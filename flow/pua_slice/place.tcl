# Slice placement repair

# Repair setup before legalization
# ORFS repairs setup only after the clock tree. The paths from the bank
# channels to the drain registers in the south band need it here already.
# Only the worst paths are worked on, which keeps the stage to minutes.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -match_cell_footprint -verbose

# Give repair buffers in the bank stack to the nearest channel
# Each channel is a fence that admits only its own cells, so a buffer that
# repair put in a channel, in a halo row or over a bank joins the group of
# the nearest channel. Left outside, it would have to leave the stack
# sideways, beyond the legalizer's reach.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  lappend fences [list [lindex [$region getGroups] 0] [lindex [$region getBoundaries] 0]]
}
set stack_west [[$block getCoreArea] xMax]
set stack_east [[$block getCoreArea] xMin]
set stack_south [[$block getCoreArea] yMax]
set stack_north [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set stack_west [expr {min($stack_west, [$box xMin])}]
    set stack_east [expr {max($stack_east, [$box xMax])}]
    set stack_south [expr {min($stack_south, [$box yMin])}]
  }
}
set joined [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  if {$x < $stack_west || $x > $stack_east || $y < $stack_south || $y > $stack_north} {
    continue
  }
  set nearest ""
  foreach fence $fences {
    lassign $fence group box
    set distance [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $group
      set best $distance
    }
  }
  $nearest addInst $inst
  dict incr joined [$nearest getName]
}
dict for {name count} $joined {
  puts "place: $count cells joined $name"
}

# Join the cells added by placement to the supplies
# ORFS connects them only for its final report.
global_connect
