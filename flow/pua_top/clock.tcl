# Top clock tree follow-up

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] shared.tcl]

# Split the loads of clock buffers that drive more than 8
# The tree builder buffers no branch of a short H-tree, so the first buffer
# of a compact tree drove all of its 16 or 32 leaf buffers, over the kit's
# fanout limit of 8. Each group of at most 8 loads, taken in order of angle
# around the driver, gets a buffer of the driver's size at its centre.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set ordered {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend ordered [list [expr {atan2($y - $driver_y, $x - $driver_x)}] $iterm]
  }
  set ordered [lsort -real -index 0 $ordered]
  set groups [expr {([llength $ordered] + 7) / 8}]
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    incr split_count
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_split_buffer_$split_count]
    set split [odb::dbNet_create $block clock_split_$split_count]
    $split setSigType CLOCK
    shared::buffer_sinks $buffer $split $net [lmap member $members {lindex $member 1}]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "clock: $split_count buffers added under clock buffers that drove more than 8"

# Read the slices' clock latency from their timing views
# Each view gives the latency from its clock pin to its registers as the
# min_clock_tree_path and max_clock_tree_path arcs of core_clk. The middle
# of the two is what sign-off's mean arrival takes for a register.
proc slice_latency {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-+0-9.eE]+)"\)} $text -> value($side)]} {
      error "clock: no ${side}_clock_tree_path for core_clk in $view"
    }
  }
  return [expr {($value(min) + $value(max)) / 2 * 1e-9}]
}
foreach corner {slow fast} {
  set latency($corner) [slice_latency $::env(TOP_SLICE_VIEWS)/pua_slice_$corner.lib]
}

# Compare the top's registers with the slices' registers
# The slice registers' arrival is the arrival at the slice pin plus the
# slice's own latency. Times are in seconds.
proc arrivals {} {
  upvar latency latency
  set top [lindex [::clock_arrival::measure core_clk] 2]
  set result {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
      set vertex [lindex [[sta::find_pin $name/core_clk] vertices] 0]
      set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner] + $latency($corner)}]
    }
    dict set result $corner [list [dict get $top $corner] [expr {$sum / 4}]]
  }
  return $result
}

proc report_balance {label result} {
  foreach corner {slow fast} {
    lassign [dict get $result $corner] top slices
    puts [format "clock: %s, %s corner: top registers %.3f ns, slice registers %.3f ns, gap %.3f ns" \
      $label $corner [expr {$top * 1e9}] [expr {$slices * 1e9}] [expr {($slices - $top) * 1e9}]]
  }
}

# Delay the top's tree by buffers behind the tap
# The tree builder balances the tree below the tap but knows nothing of the
# slices' own trees, which are about 1.6 ns deep at the slow corner and
# 0.85 ns at the fast one. The top's tree is made of more cells and less
# wire, so it scales more between corners than the slices' trees, and one
# balance cannot hold at both corners. Buffers go in one at a time as long
# as the larger of the two corners' gaps shrinks. They stand beside the tap
# and are legalized with the repair below.
proc worst_gap {result} {
  set worst 0.0
  foreach corner {slow fast} {
    lassign [dict get $result $corner] top slices
    set worst [expr {max($worst, abs($slices - $top))}]
  }
  return $worst
}
set tap [$block findInst clock_tap]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set result [arrivals]
report_balance "after the tree" $result
set count 0
while {$count < 20} {
  set output [[$tap findITerm X] getNet]
  set delay [odb::dbInst_create $block $delay_master clock_delay_buffer_[expr {$count + 1}]]
  set delayed [odb::dbNet_create $block clock_delay_[expr {$count + 1}]]
  $delayed setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $tap} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$delay findITerm A] connect $output
  [$delay findITerm X] connect $delayed
  lassign [$tap getLocation] x y
  $delay setOrient [$tap getOrient]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  set trial [arrivals]

  # Take the buffer out again if the gap grew
  if {[worst_gap $trial] >= [worst_gap $result]} {
    foreach iterm [$delayed getITerms] {
      if {[$iterm getInst] ne $delay} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    estimate_parasitics -placement
    break
  }
  set result $trial
  incr count
}
global_connect
report_balance "with $count delay buffers behind the tap" $result

# Read the constraints again against the built tree
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Repair setup and hold on the propagated clock
estimate_parasitics -placement
repair_timing_helper

# Put back any strip buffer that repair resized
# The strip buffers are firm, so a larger one overlaps its neighbour and
# legalization fails (DPL-0033).
source [file join [file dirname [info script]] lane_wires.tcl]
lane_wires::restore $block
detailed_placement
check_placement -verbose
