# Slice global placement follow-up

# Find the two bank channels
# Pair 0 holds banks 0 (R0, above) and 1 (MX, below), pair 1 banks 2 and 3.
# A channel runs between the pair's banks, and its cells keep clear of the
# halo row at each bank.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(3.78 * $dbu)}]
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named [list [$inst getName] $inst]
  }
}
set channels {}
set fences {}
foreach {upper lower} [lmap entry [lsort -index 0 $named] {lindex $entry 1}] {
  set top [$upper getBBox]
  set bottom [$lower getBBox]
  lappend channels [list [$bottom yMax] [$top yMin]]
  lappend fences [list [$core xMin] [expr {max([$bottom yMin] - $halo, [$core yMin])}] \
    [expr {[$top xMax] + $halo}] [expr {min([$top yMax] + $halo, [$core yMax])}]]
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
# channel moves to the same offset in its own, which has the same height. A
# cell over a bank moves to the nearest row of its own channel, because
# legalization would take it to whichever channel is closer.
set moved 0
foreach pair {0 1} {
  lassign [lindex $channels $pair] own_low own_high
  lassign [lindex $channels [expr {1 - $pair}]] other_low other_high
  foreach inst [dict get $members $pair] {
    lassign [$inst getLocation] x y
    set lowest [expr {$own_low + $halo}]
    set highest [expr {$own_high - $halo - [[$inst getMaster] getHeight]}]
    if {$y >= $lowest && $y <= $highest} {
      continue
    }
    if {$y >= $other_low && $y < $other_high} {
      set y [expr {$own_low + $y - $other_low}]
    }
    set y [expr {min(max($y, $lowest), $highest)}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "global place: $moved bank cells moved to their own channel"

# Fence each pair's logic to its own banks
# Global placement needs the single fence over the stack (GPL-0305), but
# legalization honours a fence for each pair. It reaches from the halo below
# the pair's lower bank to the halo above its upper bank, so its only free
# rows are those of the pair's own channel. A fence that ends at the channel
# edge fails the legalizer's region check on the channel's top row. The
# drain's fence east of the stack stays as it is.
foreach region [$block getRegions] {
  if {[$region getName] ne "bank_stack"} {
    continue
  }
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
