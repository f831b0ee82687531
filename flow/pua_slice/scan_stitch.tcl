# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# Put a buffer at a port, from one net to another
proc port_buffer {block master port name input output} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Order the flops along a serpentine of 40 um strips
# Strips run north and south in turn, so flops next to each other in a chain
# are next to each other on the die.
set strip [expr {40 * $dbu}]
set keyed {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $strip}]
  lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}
set serpentine {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend serpentine [lindex $entry 2]
}

# Keep each synchronizer's second stage right behind its first
# The first stage then feeds only the second stage, in shift too, and no
# chain can end on it. The wrappers name their stages stage1 and stage2.
set second_of [dict create]
foreach inst $serpentine {
  if {[regexp {^(.*/)stage1(\$.*)$} [$inst getName] -> path suffix]} {
    set second [$block findInst "${path}stage2$suffix"]
    if {$second eq "NULL"} {
      error "scan: no second stage for [$inst getName]"
    }
    dict set second_of $inst $second
  }
}
set seconds [dict values $second_of]
set order {}
foreach inst $serpentine {
  if {$inst in $seconds} {
    continue
  }
  lappend order $inst
  if {[dict exists $second_of $inst]} {
    lappend order [dict get $second_of $inst]
  }
}

# Cut the order into chains of nearly equal length
set flop_count [llength $order]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  if {[dict exists $second_of [lindex $order $last]]} {
    incr last
  }
  set members [lrange $order $first $last]
  set first [expr {$last + 1}]

  # Buffer the scan input into the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
  port_buffer $block $buffer_master $scan_in "scan_in${chain}_buffer" [$scan_in getNet] $previous

  # Link each flop's Q to the next flop's scan input
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # Drive the scan output from the last flop in place of its tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  port_buffer $block $buffer_master $scan_out "scan_out${chain}_buffer" $previous $out_net
  puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
