# Slice global placement follow-up

# Find the two bank channels
# Pair 0 holds banks 0 (R90, west) and 1 (R270, east), pair 1 banks 2 and 3.
# A channel runs between the pair's banks, and its cells keep clear of the
# halo row at each bank.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named [list [$inst getName] $inst]
  }
}
set channels {}
set fences {}
foreach {west east} [lmap entry [lsort -index 0 $named] {lindex $entry 1}] {
  set left [$west getBBox]
  set right [$east getBBox]
  lappend channels [list [$left xMax] [$right xMin]]
  set fence_west [expr {[$core xMin] + $site * int(floor(([$left xMin] - $halo - [$core xMin]) / double($site)))}]
  set fence_east [expr {[$core xMin] + $site * int(ceil(([$right xMax] + $halo - [$core xMin]) / double($site)))}]
  lappend fences [list [expr {max($fence_west, [$core xMin])}] [expr {[$left yMin] - $halo}] \
    [expr {min($fence_east, [$core xMax])}] [$core yMax]]
}

# Collect each pair's logic
set members [dict create 0 {} 1 {}]
foreach module [$block getModules] {
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank(\.|$)} [$module getName] -> bank_index]} {
    continue
  }
  foreach inst [$module getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict lappend members [expr {$bank_index / 2}] $inst
    }
  }
}

# Send stray bank logic to its own channel
# Global placement keeps the logic inside the whole bank stack only, so some
# cells land in the other pair's channel or over a bank. A cell in the other
# channel moves to the same offset in its own, which has the same width. A
# cell over a bank moves to the nearest site column of its own channel,
# because legalization would take it to whichever channel is closer.
set moved 0
foreach pair {0 1} {
  lassign [lindex $channels $pair] own_low own_high
  lassign [lindex $channels [expr {1 - $pair}]] other_low other_high
  foreach inst [dict get $members $pair] {
    lassign [$inst getLocation] x y
    set lowest [expr {$own_low + $halo + $site}]
    set highest [expr {$own_high - $halo - $site - [[$inst getMaster] getWidth]}]
    if {$x >= $lowest && $x <= $highest} {
      continue
    }
    if {$x >= $other_low && $x < $other_high} {
      set x [expr {$own_low + $x - $other_low}]
    }
    set x [expr {min(max($x, $lowest), $highest)}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "global place: $moved bank cells moved to their own channel"

# Fence each pair's logic to its own banks
# Global placement needs the single fence over the stack (GPL-0305), but
# legalization honours a fence for each pair. It reaches from the halo west
# of the pair's west bank to the halo east of its east bank, so its only free
# rows are those of the pair's own channel.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
foreach pair {0 1} {
  set region [odb::dbRegion_create $block bank_pair$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lindex $fences $pair]
  set group [odb::dbGroup_create $region bank_logic$pair]
  foreach inst [dict get $members $pair] {
    $group addInst $inst
  }
  puts "global place: [llength [dict get $members $pair]] cells fenced to bank pair $pair"
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare cells, after the chains so that no chain takes their flops
source [file join [file dirname [info script]] spares.tcl]
