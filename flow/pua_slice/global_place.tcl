# Slice global placement follow-up

# Send stray bank logic to its own channel
# The fence covers both channels, so global placement may put some logic of
# one pair into the other pair's channel. Such cells move to the same offset
# in their own channel, which has the same height.
set block [ord::get_db_block]
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named [list [$inst getName] $inst]
  }
}
set channels {}
foreach {upper lower} [lmap entry [lsort -index 0 $named] {lindex $entry 1}] {
  lappend channels [list [[$lower getBBox] yMax] [[$upper getBBox] yMin]]
}
set moved 0
foreach module [$block getModules] {
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank(\.|$)} [$module getName] -> bank_index]} {
    continue
  }
  set own [expr {$bank_index / 2}]
  lassign [lindex $channels $own] own_low own_high
  lassign [lindex $channels [expr {1 - $own}]] other_low other_high
  foreach inst [$module getInsts] {
    lassign [$inst getLocation] x y
    if {![[$inst getMaster] isBlock] && $y >= $other_low && $y < $other_high} {
      $inst setLocation $x [expr {$own_low + $y - $other_low}]
      incr moved
    }
  }
}
puts "global place: $moved bank cells moved to their own channel"

source [file join [file dirname [info script]] scan_stitch.tcl]
