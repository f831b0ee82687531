# Slice floorplan

# Find the banks in plane order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend named [list [$inst getName] $inst]
  }
}
if {[llength $named] != 4} {
  error "floorplan: [llength $named] banks found, 4 expected"
}
set banks {}
foreach entry [lsort -index 0 $named] {
  lappend banks [lindex $entry 1]
}

# Read the core and the bank size
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set bank_master [[lindex $banks 0] getMaster]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set row 3.78

proc row_below {y} {
  upvar core_south core_south row row
  return [expr {$core_south + $row * floor(($y - $core_south) / $row + 1e-6)}]
}

# Stack two facing pairs against the west and north edges
# In each pair the upper bank is R0 and the lower one MX, so both pin edges
# face the 54-row logic channel between them. The backs of the two pairs are
# two rows apart. Bank edges that face a channel sit on row boundaries.
set channel_rows 54
set gap_rows 2
set upper_a [row_below [expr {$core_north - $bank_height}]]
set lower_a [expr {$upper_a - $channel_rows * $row - $bank_height}]
set upper_b [row_below [expr {$lower_a - $gap_rows * $row - $bank_height}]]
set lower_b [expr {$upper_b - $channel_rows * $row - $bank_height}]
set places [list $upper_a R0 $lower_a MX $upper_b R0 $lower_b MX]

foreach bank $banks {y orient} $places {
  place_macro -macro_name [$bank getName] -location [list $core_west $y] -orientation $orient
  $bank setPlacementStatus FIRM
  set placed [$bank getBBox]
  puts "floorplan: [$bank getName] at ([format %.2f [expr {[$placed xMin] / double($dbu)}]], [format %.2f $y]) $orient"
}

# Keep cells one row clear of every bank edge
# The bank pins sit on Metal2 at the pin edge, and the row left free gives the
# router room to reach them.
set halo $row
foreach bank $banks {
  set box [$bank getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] \
    [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] \
    [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
}

# Remove the rows between the backs of the two pairs
# The halos leave a sliver of a row there, which legalization with the fence
# below would otherwise fill.
set back_a [[lindex $banks 1] getBBox]
set back_b [[lindex $banks 2] getBBox]
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  if {[$box yMax] > [$back_b yMax] && [$box yMin] < [$back_a yMin]} {
    odb::dbRow_destroy $site_row
  }
}

# Fence the bank logic into the channels
# One fence covers the whole bank stack, so its cells can only go to the two
# channels. A fence per channel would be tighter, but global placement counts
# every macro of the die into each fence and then diverges (GPL-0305). Each
# pair gets a fence of its own after global placement.
set stack [odb::dbRegion_create $block bank_stack]
$stack setRegionType INCLUSIVE
set lowest [[lindex $banks end] getBBox]
set halo_dbu [expr {round($halo * $dbu)}]
odb::dbBox_create $stack [$core xMin] [expr {[$lowest yMin] - $halo_dbu}] \
  [expr {[$lowest xMax] + $halo_dbu}] [$core yMax]
set fenced [odb::dbGroup_create $stack bank_logic]
foreach module [$block getModules] {
  if {![regexp {g_bank\\?\[\d\\?\]\.u_bank(\.|$)} [$module getName]]} {
    continue
  }
  foreach inst [$module getInsts] {
    if {![[$inst getMaster] isBlock]} {
      $fenced addInst $inst
    }
  }
}
puts "floorplan: [llength [$fenced getInsts]] cells of the bank modules fenced into the channels"

# Fence the drain engine east of the stack
# The drain reads the head entry of every bank, 228 wires from the two
# channels. Placed in the south band beside its beat pins it pulls them
# straight across the banks, which block every upright layer that the slice
# routes. East of the stack the head entries run out along the channels, and
# the beats go down the free east side to the south edge. Global placement
# counts every macro of the die into each fence (GPL-0305), so this one takes
# the whole height of the core, whose free area then still exceeds the banks.
set drain_region [odb::dbRegion_create $block drain]
$drain_region setRegionType INCLUSIVE
set stack_east [expr {[$lowest xMax] + $halo_dbu + round(10 * $dbu)}]
odb::dbBox_create $drain_region $stack_east [$core yMin] [$core xMax] [$core yMax]
set drain_group [odb::dbGroup_create $drain_region drain_logic]
set drain_module [$block findModInst u_drain]
if {$drain_module eq "NULL"} {
  error "floorplan: no module instance u_drain"
}
foreach inst [[$drain_module getMaster] getLeafInsts] {
  $drain_group addInst $inst
}
puts "floorplan: [llength [$drain_group getInsts]] drain cells fenced east of the stack"
