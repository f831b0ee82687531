# Scan chain stitching of the top's own flops

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "stitch: [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Order flops in rows of the given height, alternating direction
proc serpentine {flops row_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $row_height}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

# Keep each synchronizer's first stage directly ahead of its second
# A chain must not end on a first stage, and a first stage must feed
# nothing but its own second stage, so the pair stays together. The
# synchronizer and reset wrappers name their first flop stage1.
proc pair_stages {flops} {
  set ordered {}
  set moved {}
  foreach flop $flops {
    if {$flop in $moved} {
      continue
    }
    lappend ordered $flop
    if {![regexp {stage1} [$flop getName]]} {
      continue
    }
    foreach load [[[$flop findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [$load getInst] in $flops} {
        set next [$load getInst]
        if {$next in $ordered} {
          set ordered [lsearch -all -inline -not -exact $ordered $next]
          lappend ordered $next
        } else {
          lappend ordered $next
          lappend moved $next
        }
      }
    }
  }
  return $ordered
}

# Put a buffer between two nets near a port
proc port_buffer {name input output port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a tie or buffer chain that drives nothing any more
proc remove_unloaded {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^sg13g2_(tielo|buf_)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$upstream eq ""} {
      return
    }
    set net $upstream
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    core_clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {error "stitch: [$inst getName] is on no known clock"}
  }
}

# Order the core flops in four bands from west to east
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
set band [expr {([llength $by_x] + 3) / 4}]
set row_height [expr {20 * $dbu}]
set ordered {}
for {set index 0} {$index < 4} {incr index} {
  set members [lrange $by_x [expr {$index * $band}] [expr {($index + 1) * $band - 1}]]
  lappend ordered {*}[serpentine $members $row_height]
}
set ordered [pair_stages $ordered]

# Cut them into four chains, never after a first stage
set chains {}
set start 0
for {set index 0} {$index < 4} {incr index} {
  set end [expr {min($start + $band, [llength $ordered]) - 1}]
  if {$index < 3 && [regexp {stage1} [[lindex $ordered $end] getName]]} {
    incr end
  }
  dict set chains [expr {16 + $index}] [lrange $ordered $start $end]
  set start [expr {$end + 1}]
}
dict set chains 20 [pair_stages [serpentine $ring_flops $row_height]]

# Enable every scan flop from the net that feeds the slices
set enable [[[$block findInst u_slice0] findITerm scan_en] getNet]
foreach flop [concat $core_flops $ring_flops] {
  [$flop findITerm SCE] connect $enable
}

dict for {bit chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]

  # Link the flops, scan_in first
  set source [odb::dbNet_create $block "scan_chain${bit}_in"]
  port_buffer "scan_in${bit}_buffer" [$scan_in getNet] $source $scan_in
  foreach flop $chain {
    [$flop findITerm SCD] connect $source
    set source [[$flop findITerm Q] getNet]
  }

  # Drive scan_out from the last flop on a net of its own
  # Synthesis ties the unstitched outputs low, possibly from one shared tie
  # cell.
  set tied [$scan_out getNet]
  set output [odb::dbNet_create $block "scan_chain${bit}_out"]
  $scan_out connect $output
  port_buffer "scan_out${bit}_buffer" $source $output $scan_out
  remove_unloaded $tied
  puts "stitch: chain $bit has [llength $chain] flops"
}
