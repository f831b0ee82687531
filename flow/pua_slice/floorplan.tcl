# Slice floorplan

source [file join [file dirname [info script]] .. common columns.tcl]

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
set bank_width [expr {[$bank_master getHeight] / double($dbu)}]
set bank_height [expr {[$bank_master getWidth] / double($dbu)}]
set row 3.78

# Stand the banks upright in two facing pairs along the north edge
# The banks block every layer up to Metal4, and the slice routes upright only
# on Metal2 and Metal4, so lying banks cut the logic below them off from the
# channels above. Standing, the channels open onto the south band, and wires
# cross a bank only sideways on Metal5. In each pair the west bank is R90 and
# the east one R270, so both pin edges face the channel between them.
# Each bank lies under one pair of the slice's TopMetal1 supply straps, which
# join its Metal4 supply pins, so bank 0 covers the straps of column repeat
# 0, bank 1 those of repeat 3, bank 2 those of repeat 4 and bank 3 those of
# repeat 7. The west bank of each pair goes as far west and the east one as
# far east as its straps allow, and the pairs stand back to back, which
# spreads the channels over the whole width of the core. place_macro checks
# the core against the unturned outline, so the banks are placed directly.
set core_east [expr {[$core xMax] / double($dbu)}]
set strap_reach [expr {$columns::strap_width / 2 + 1.0}]
set bank_south [expr {$core_south + $row * floor(($core_north - $bank_height - $core_south) / $row)}]
set places {}
set site 0.48
set west [expr {$core_west + $site}]
foreach repeat {0 3 4 7} orient {R90 R270 R90 R270} {
  set vdd [columns::x [expr {$repeat * $columns::repeat + [dict get $columns::supply slice_vdd]}]]
  set vss [columns::x [expr {$repeat * $columns::repeat + [dict get $columns::supply slice_vss]}]]
  set lowest [expr {max($west, $vss + $strap_reach - $bank_width)}]
  set highest [expr {min($vdd - $strap_reach, $core_east - $bank_width)}]
  if {$orient eq "R90"} {
    set x $lowest
  } else {
    set x [expr {$core_west + $site * floor(($highest - $core_west) / $site + 1e-6)}]
  }
  if {$x < $lowest || $x > $highest} {
    error "floorplan: no place for a bank over the straps of repeat $repeat"
  }
  lappend places $x $orient
  set west [expr {$x + $bank_width}]
}
foreach bank $banks {x orient} $places {
  $bank setOrient $orient
  $bank setLocation [expr {round($x * $dbu)}] [expr {round($bank_south * $dbu)}]
  $bank setPlacementStatus FIRM
  puts "floorplan: [$bank getName] at ([format %.2f $x], [format %.2f $bank_south]) $orient"
}

# Keep cells a row's height clear of every bank edge
# The bank pins sit on Metal2 at the pin edge, and the space left free gives
# the router room to reach them. The sides of each halo fall on the site
# grid, which the banks' width does not fit, so that the legalizer's rows
# and fences stay on it.
set halo_dbu [expr {round($row * $dbu)}]
set site_dbu [expr {round($site * $dbu)}]
proc site_below {x} {
  upvar core core site_dbu site_dbu
  return [expr {[$core xMin] + $site_dbu * int(floor(($x - [$core xMin]) / double($site_dbu)))}]
}
proc site_above {x} {
  upvar core core site_dbu site_dbu
  return [expr {[$core xMin] + $site_dbu * int(ceil(($x - [$core xMin]) / double($site_dbu)))}]
}
foreach bank $banks {
  set box [$bank getBBox]
  odb::dbBlockage_create $block \
    [expr {max([site_below [expr {[$box xMin] - $halo_dbu}]], [$core xMin])}] \
    [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
    [expr {min([site_above [expr {[$box xMax] + $halo_dbu}]], [$core xMax])}] \
    [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
}

# Fence the bank logic into the channels
# One fence covers the whole bank stack, so its cells can only go to the two
# channels. A fence per channel would be tighter, but global placement counts
# every macro of the die into each fence and then diverges (GPL-0305). Each
# pair gets a fence of its own after global placement.
set stack [odb::dbRegion_create $block bank_stack]
$stack setRegionType INCLUSIVE
set first [[lindex $banks 0] getBBox]
set last [[lindex $banks end] getBBox]
odb::dbBox_create $stack [$core xMin] [expr {[$first yMin] - $halo_dbu}] \
  [site_above [expr {[$last xMax] + $halo_dbu}]] [$core yMax]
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
