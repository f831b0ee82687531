# Slice placement repair

# Repair setup before legalization
# ORFS repairs setup only after the clock tree. The paths from the bank
# channels to the drain registers in the south band need it here already.
# Only the worst paths are worked on, which keeps the stage to minutes.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -match_cell_footprint -verbose

# Let the fence keep what repair put in the channels
# A fence admits only its own cells, so buffers that repair placed in a
# channel, or in the halo row at a bank's pins, join the bank group.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "place: $joined cells joined [$group getName]"
}

# Join the cells added by placement to the supplies
# ORFS connects them only for its final report.
global_connect
