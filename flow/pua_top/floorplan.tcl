# Slice and header SRAM placement

source [file join [file dirname [info script]] .. common columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(TOP_CHANNEL) * $dbu)}]

# Find the slices and the header SRAMs
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {"NULL" in $slices || [llength $srams] != 2} {
  error "floorplan: expected u_slice0 to u_slice3 and two header SRAMs"
}

# Move an instance so that its placed box starts at x, y
proc place_at {inst orient x y} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Place the slices as a 2x2 group at the top of the core
# Slice 0 is south-west, 1 north-west, 2 north-east and 3 south-east. The
# east column is mirrored so that both columns face the vertical channel
# with their clock and intake pins.
set slice_master [[lindex $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set group_width [expr {2 * $slice_width + $channel}]
set west_x [expr {[$core xMin] + ([$core dx] - $group_width) / 2}]
set east_x [expr {$west_x + $slice_width + $channel}]
set north_y [expr {[$core yMax] - $slice_height}]
set south_y [expr {$north_y - $channel - $slice_height}]
lassign $slices slice0 slice1 slice2 slice3

# Put the slice columns on the top's TopMetal1 tracks
# A slice's columns lie 1.64 um plus a multiple of 3.28 um from its west
# edge, as the top's tracks do from the die's, so a west slice starts and
# a mirrored east slice ends on a multiple of 3.28 um. Both move toward the
# vertical channel, which stays at most its nominal width.
set pitch [expr {round($columns::pitch * $dbu)}]
set west_x [expr {($west_x + $pitch - 1) / $pitch * $pitch}]
set east_x [expr {($east_x + $slice_width) / $pitch * $pitch - $slice_width}]
place_at $slice0 R0 $west_x $south_y
place_at $slice1 R0 $west_x $north_y
place_at $slice2 MY $east_x $north_y
place_at $slice3 MY $east_x $south_y

# Place each header SRAM under its slice column, over its drain pins
# SRAM 0 serves drain lanes 0 and 1, SRAM 1 lanes 2 and 3. Their pins are on
# the south edge, facing the drain logic in the rows below.
set sram_y [expr {$south_y - $channel - [[[lindex $srams 0] getMaster] getHeight]}]
foreach sram $srams lanes {{0 1} {2 3}} {
  set xs {}
  foreach lane $lanes {
    foreach bterm [$block getBTerms] {
      if {[string match "dr${lane}_*" [$bterm getName]]} {
        lappend xs [lindex [$bterm getFirstPinLocation] 1]
      }
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set width [[$sram getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $middle - $width / 2))}]
  place_at $sram R0 [expr {$x - $x % round(0.48 * $dbu)}] $sram_y
}

# Report the macro positions
foreach inst [concat $slices $srams] {
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-3s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
