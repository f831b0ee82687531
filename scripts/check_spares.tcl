# Spare cell check

source [file join [file dirname [info script]] check_common.tcl]
set clusters {}
set depths {}
set farthest ""

# Print at most 20 failures of one kind, but count them all
proc fail {kind message} {
  count_failure $kind $message
}

proc finish {} {
  if {$::failures} {
    set kinds [lmap kind [lsort [array names ::failures_of]] {format "%s %d" $kind $::failures_of($kind)}]
    puts "check_spares: FAIL ($::failures failures: [join $kinds {, }]; first: $::first_failure)"
    exit 1
  }
  lassign $::farthest distance
  puts [format "check_spares: PASS (%d clusters, flops %d to %d cells under port %s, farthest logic cell %.1f um from a cluster)" \
    [llength $::clusters] [tcl::mathfunc::min {*}$::depths] [tcl::mathfunc::max {*}$::depths] $::root $distance]
  exit 0
}

proc step {name body} {
  run_step check_spares $name $body
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

proc at {x y} {
  format "(%.1f, %.1f)" [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

# Parts of a cluster and their masters
set parts {
  flop sg13g2_dfrbp_1
  xor sg13g2_xor2_1
  mux sg13g2_mux2_1
  buf sg13g2_buf_4
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1
  nor1 sg13g2_nor2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  dio0 sg13g2_antennanp
  dio1 sg13g2_antennanp
  tie0 sg13g2_tielo
  tie1 sg13g2_tielo
  tie2 sg13g2_tielo
}
set tie_master [dict get $parts tie0]

# Read the inputs
set root core_clk
if {[info exists ::env(CHECK_ROOT)] && $::env(CHECK_ROOT) ne ""} {
  set root $::env(CHECK_ROOT)
}
set limit 110
if {[info exists ::env(CHECK_SPARE_DISTANCE)] && $::env(CHECK_SPARE_DISTANCE) ne ""} {
  set limit $::env(CHECK_SPARE_DISTANCE)
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail input "CHECK_SPARE_DISTANCE=$limit is not a distance in um"
  finish
}
set verbose [expr {[info exists ::env(CHECK_VERBOSE)] && $::env(CHECK_VERBOSE) ni {"" 0}}]

# Go on without a count, so that the clusters found are still reported
set expected ""
if {![info exists ::env(CHECK_SPARE_CLUSTERS)]} {
  fail count "CHECK_SPARE_CLUSTERS is not set"
} elseif {![string is integer -strict $::env(CHECK_SPARE_CLUSTERS)] || $::env(CHECK_SPARE_CLUSTERS) < 1} {
  fail count "CHECK_SPARE_CLUSTERS=$::env(CHECK_SPARE_CLUSTERS) is not a cluster count"
} else {
  set expected $::env(CHECK_SPARE_CLUSTERS)
}

# Read the database
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  fail input "database CHECK_DB=[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}] not found"
  finish
}
step "reading $::env(CHECK_DB)" {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}

# Sort the cells into spares and logic, and sum the placed area
# Placed area is each cell's or macro's overlap with the core, fill left out.
step "collecting cells" {
  set start [clock milliseconds]
  set core [$block getCoreArea]
  set core_xl [$core xMin]
  set core_yl [$core yMin]
  set core_xh [$core xMax]
  set core_yh [$core yMax]
  set core_area [expr {double($core_xh - $core_xl) * ($core_yh - $core_yl)}]
  set placed_area 0.0
  set spare_area 0.0
  set spare_cells {}
  set logic {}
  set clock_cells 0
  set instances 0
  foreach inst [$block getInsts] {
    incr instances
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set box [$inst getBBox]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    if {[$inst isPlaced] && $type ne "CORE_SPACER" && ![string match *fill* $master_name]} {
      set width [expr {min($xh, $core_xh) - max($xl, $core_xl)}]
      set height [expr {min($yh, $core_yh) - max($yl, $core_yl)}]
      if {$width > 0 && $height > 0} {
        set placed_area [expr {$placed_area + double($width) * $height}]
      }
    }

    if {[string match spare_* $name]} {
      lappend spare_cells $inst
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
      if {![regexp {^spare_(0|[1-9][0-9]*)_([a-z0-9]+)$} $name -> index part] || ![dict exists $parts $part]} {
        fail parts "$name ($master_name) is no part of a cluster"
        continue
      }
      lappend members($index) $inst
      set spare($index,$part) $inst
      continue
    }

    # Keep logic cells for the distance step
    if {$type ne "CORE" || [$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[regexp {fill|tap|tie|decap|antenna|diode} $master_name]} {
      continue
    }

    # Leave out the clock tree's cells and its dummy loads
    # The tree builder puts buffers into the side margins and the vertical
    # channel, where no logic stands and no cluster is meant to.
    set drives_clock 0
    set inputs 0
    set clock_inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set on_clock [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
      if {[$iterm isOutputSignal]} {
        set drives_clock [expr {$drives_clock || $on_clock}]
      } else {
        incr inputs
        incr clock_inputs $on_clock
      }
    }
    if {$drives_clock || ($inputs > 0 && $clock_inputs == $inputs)} {
      incr clock_cells
      continue
    }
    lappend logic [list $name $master_name [expr {($xl + $xh) / 2.0}] [expr {($yl + $yh) / 2.0}]]
  }
  puts [format "check_spares: %d instances, %d spare cells, %d logic cells, %d clock tree cells left out, read in %.1f s" \
    $instances [llength $spare_cells] [llength $logic] $clock_cells [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Check the cluster indices against the count
step "counting clusters" {
  set clusters [lsort -integer [array names members]]
  if {![llength $clusters]} {
    fail count "no spare clusters found"
    finish
  }
  set count [llength $clusters]
  if {$expected ne ""} {
    if {$count != $expected} {
      fail count "$count clusters found, $expected expected"
    }
    for {set n 0} {$n < $expected} {incr n} {
      if {![info exists members($n)]} {
        fail count "cluster $n is missing"
      }
    }
    foreach n $clusters {
      if {$n >= $expected} {
        fail count "cluster $n is beyond the $expected expected"
      }
    }
  }
  puts "check_spares: $count clusters found, [expr {$expected eq {} ? {no count given} : "$expected expected"}]"
}

# Check every cluster's parts and their masters
step "checking parts" {
  foreach n $clusters {
    foreach {part master_name} $parts {
      if {![info exists spare($n,$part)]} {
        fail parts "spare_${n}_$part is missing"
      } elseif {[[$spare($n,$part) getMaster] getName] ne $master_name} {
        fail parts "spare_${n}_$part is [[$spare($n,$part) getMaster] getName], $master_name expected"
      }
    }
  }

  # Count each master over all spares
  set per_cluster {}
  foreach {part master_name} $parts {
    dict incr per_cluster $master_name
    dict lappend names_of $master_name $part
  }
  set clusters_expected [expr {$expected eq "" ? [llength $clusters] : $expected}]
  foreach inst $spare_cells {
    dict incr found_of [[$inst getMaster] getName]
  }
  foreach master_name [lsort [dict keys [dict merge $per_cluster $found_of]]] {
    set found [expr {[dict exists $found_of $master_name] ? [dict get $found_of $master_name] : 0}]
    if {[dict exists $per_cluster $master_name]} {
      set wanted [expr {[dict get $per_cluster $master_name] * $clusters_expected}]
      set role [join [dict get $names_of $master_name] " "]
    } else {
      set wanted 0
      set role "no part"
    }
    puts [format "  %-18s %5d of %5d  %s" $master_name $found $wanted $role]
  }
  puts [format "  %-18s %5d of %5d" total [llength $spare_cells] [expr {[llength $parts] / 2 * $clusters_expected}]]
}

# Locate each cluster at the centroid of its cells
step "locating clusters" {
  set spread_largest -1
  if {$verbose} {
    puts [format "  %7s %9s %9s %6s %9s" cluster x_um y_um cells spread_um]
  }
  foreach n $clusters {
    set sum_x 0.0
    set sum_y 0.0
    set centres {}
    foreach inst $members($n) {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend centres [list $x $y]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $centres]}]
    set cy [expr {$sum_y / [llength $centres]}]
    set centroid($n) [list $cx $cy]
    set spread 0.0
    foreach centre $centres {
      lassign $centre x y
      set spread [expr {max($spread, hypot($x - $cx, $y - $cy))}]
    }
    if {$spread > $spread_largest} {
      set spread_largest $spread
      set spread_cluster $n
    }
    if {$verbose} {
      puts [format "  %7d %9.1f %9.1f %6d %9.1f" $n [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $centres] [expr {$spread / $dbu}]]
    }
  }
  set xs [lmap n $clusters {lindex $centroid($n) 0}]
  set ys [lmap n $clusters {lindex $centroid($n) 1}]
  puts "check_spares: centroids from x [um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]] um,\
    y [um [tcl::mathfunc::min {*}$ys]] to [um [tcl::mathfunc::max {*}$ys]] um"
  puts "check_spares: cells at most [um $spread_largest] um from their centroid (cluster $spread_cluster)"

  # Write the cluster table of the integration notes
  if {[info exists ::env(CHECK_SPARES_TABLE)]} {
    set design [$block getName]
    set table [open $::env(CHECK_SPARES_TABLE) w]
    puts $table ".. Written by scripts/check_spares.tcl from the final database of $design (make spare-table). Do not edit.\n"
    puts $table "[llength $clusters] clusters of ``$design``, by the centre of their cells in um from the block's lower left corner:\n"
    set columns 4
    set rule [string repeat "=======  =======  =======  " $columns]
    puts $table [string trimright $rule]
    puts $table [string trimright [string repeat "Cluster  x        y        " $columns]]
    puts $table [string trimright $rule]
    set rows [expr {([llength $clusters] + $columns - 1) / $columns}]
    for {set row 0} {$row < $rows} {incr row} {
      set line ""
      for {set column 0} {$column < $columns} {incr column} {
        set index [expr {$column * $rows + $row}]
        if {$index < [llength $clusters]} {
          set n [lindex $clusters $index]
          lassign $centroid($n) cx cy
          append line [format "%-7d  %-7.1f  %-7.1f  " $n [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
        }
      }
      puts $table [string trimright $line]
    }
    puts $table [string trimright $rule]
    close $table
    puts "check_spares: cluster table written to $::env(CHECK_SPARES_TABLE)"
  }
}

# Name the problem of an input pin's net, or return nothing when it is tied
proc tie_problem {net n} {
  if {$net eq "NULL"} {
    return "is open"
  }
  set net_name [$net getName]
  if {![regexp "^spare_${n}_lo\[0-9\]+\$" $net_name]} {
    return "is on net $net_name, not a tie net of cluster $n"
  }
  set drivers [net_drivers $net]
  if {[llength [$net getBTerms]] || [llength $drivers] != 1} {
    return "is on net $net_name, with [llength $drivers] drivers and [llength [$net getBTerms]] ports"
  }
  set driver [[lindex $drivers 0] getInst]
  if {![string match spare_${n}_tie* [$driver getName]] || [[$driver getMaster] getName] ne $::tie_master} {
    return "is on net $net_name, driven by [$driver getName] ([[$driver getMaster] getName]), not a tie cell of cluster $n"
  }
  return ""
}

# Check ties, open outputs, dont_touch and placement
# Spares that a metal-only fix has taken keep their place and master, but
# not their ties, open outputs or dont_touch
set used [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : {}}]
step "checking pins, dont_touch and placement" {
  set tied 0
  set open 0
  set untouchable 0
  set taken 0
  foreach n $clusters {
    foreach inst $members($n) {
      set name [$inst getName]
      regexp {_([a-z0-9]+)$} $name -> part
      if {![$inst isPlaced]} {
        fail placement "$name is [$inst getPlacementStatus], not placed"
      }
      if {$name in $used} {
        incr taken
        continue
      }
      if {$part eq "flop"} {
        if {[$inst isDoNotTouch]} {
          fail dont_touch "$name is dont_touch, which stops the tree builder"
        }
      } elseif {![$inst isDoNotTouch]} {
        fail dont_touch "$name is not dont_touch"
      } else {
        incr untouchable
      }

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
          if {$net eq "NULL"} {
            fail supply "$name/$pin is not connected"
          }
          continue
        }
        if {$part eq "flop" && $pin eq "CLK"} {
          continue
        }
        if {[string match dio* $part] || ([$mterm getIoType] eq "OUTPUT" && ![string match tie* $part])} {
          if {$net ne "NULL"} {
            fail open "$name/$pin is on net [$net getName], not open"
          } else {
            incr open
          }
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
          if {$net eq "NULL" || ![regexp "^spare_${n}_lo\[0-9\]+\$" [$net getName]]} {
            fail tie "$name/$pin drives [expr {$net eq {NULL} ? {no net} : "net [$net getName]"}], not a tie net of cluster $n"
          }
        } else {
          set problem [tie_problem $net $n]
          if {$problem ne ""} {
            fail tie "$name/$pin $problem"
          } else {
            incr tied
          }
        }
      }
    }
  }
  puts "check_spares: $tied inputs tied in their clusters, $open outputs and diode pins open, $untouchable cells dont_touch, $taken taken by a fix"
  foreach name $used {
    if {[$block findInst $name] eq "NULL" || ![string match spare_* $name]} {
      fail used "$name is listed as a taken spare but is no spare cell"
    }
  }
}

# Trace every spare flop's clock pin back to the port
# A driver passes as a buffer or inverter (one input, one output) or as a
# clock gate (CLK in, GCLK out). The leaf must be a buffer or inverter.
step "tracing spare flops to port $root" {
  set root_bterm [$block findBTerm $root]
  if {$root_bterm eq "NULL" || [$root_bterm getNet] eq "NULL"} {
    fail clock "port $root not found or not connected"
  } else {
    set port_net [[$root_bterm getNet] getName]
    set flops 0
    foreach n $clusters {
      if {![info exists spare($n,flop)] || [$spare($n,flop) findITerm CLK] eq "NULL"} {
        continue
      }
      incr flops
      set sink spare_${n}_flop/CLK
      set net [[$spare($n,flop) findITerm CLK] getNet]
      if {$net eq "NULL"} {
        fail clock "$sink is open"
        continue
      }
      if {[$net getName] eq $port_net} {
        fail clock "$sink is on the port net $port_net itself, not under the tree"
        continue
      }
      set steps {}
      while {1} {
        if {$net eq "NULL"} {
          fail clock "$sink: a pin on the way to $root has no net"
          break
        }
        set net_name [$net getName]
        if {$net_name eq $port_net} {
          lappend depths [llength $steps]
          if {$verbose} {
            puts "  $sink <- [join $steps { <- }] <- port $root"
          }
          break
        }
        if {[llength [$net getBTerms]]} {
          fail clock "$sink reaches port [[lindex [$net getBTerms] 0] getName] on net $net_name, not $root"
          break
        }
        set drivers [net_drivers $net]
        if {[llength $drivers] != 1} {
          fail clock "$sink cannot be traced: net $net_name has [llength $drivers] drivers"
          break
        }
        set driver [[lindex $drivers 0] getInst]
        set master [$driver getMaster]
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
          } else {
            lappend outputs [$mterm getName]
          }
        }
        set through ""
        if {[string match CORE* [$master getType]] && [llength $inputs] == 1 && [llength $outputs] == 1} {
          set through [lindex $inputs 0]
        } elseif {[llength $steps] && "CLK" in $inputs && "GCLK" in $outputs} {
          set through CLK
        }
        if {$through eq ""} {
          set role [expr {[llength $steps] ? "on the way to $root, not a clock buffer, inverter or gate" : "as its leaf, not a clock buffer or inverter"}]
          fail clock "$sink: [$driver getName] ([$master getName]) drives net $net_name $role"
          break
        }
        lappend steps [$driver getName]
        if {[llength $steps] > 100} {
          fail clock "$sink: no port after 100 cells, loop in the tree"
          break
        }
        set net [[$driver findITerm $through] getNet]
      }
    }
    if {[llength $depths]} {
      puts "check_spares: [llength $depths] of $flops spare flops traced to port $root,\
        [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] cells deep"
    } else {
      fail clock "no spare flop traced to port $root"
    }
  }
}

# List the clusters that can be nearest to some point of a box
# The nearest cluster of any point is no farther than the smallest of the
# clusters' farthest distances to the box.
proc candidates {xl yl xh yh} {
  set bound Inf
  set reach {}
  foreach n $::clusters {
    lassign $::centroid($n) x y
    set near [expr {hypot(max(0.0, $xl - $x, $x - $xh), max(0.0, $yl - $y, $y - $yh))}]
    set far [expr {hypot(max(abs($x - $xl), abs($x - $xh)), max(abs($y - $yl), abs($y - $yh)))}]
    lappend reach $n $near
    set bound [expr {min($bound, $far)}]
  }
  set result {}
  foreach {n near} $reach {
    if {$near <= $bound} {
      lappend result $n
    }
  }
  return $result
}

# Measure every logic cell to its nearest cluster centroid
step "measuring [llength $logic] logic cells to [llength $clusters] clusters, at most $limit um" {
  set start [clock milliseconds]
  if {![llength $logic]} {
    fail distance "no placed logic cells found"
  }
  set size [expr {20.0 * $dbu}]
  set limit_dbu [expr {$limit * $dbu}]
  set beyond 0
  set largest -1
  foreach cell $logic {
    lassign $cell name master_name x y
    set i [expr {int(floor($x / $size))}]
    set j [expr {int(floor($y / $size))}]
    if {![info exists candidates_of($i,$j)]} {
      set candidates_of($i,$j) [candidates [expr {$i * $size}] [expr {$j * $size}] \
        [expr {($i + 1) * $size}] [expr {($j + 1) * $size}]]
    }
    set best Inf
    foreach n $candidates_of($i,$j) {
      lassign $centroid($n) cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $n
      }
    }
    if {$best > $limit_dbu} {
      incr beyond
      fail distance "$name ($master_name) at [at $x $y] um is [um $best] um from cluster $nearest, over $limit um"
    }
    if {$best > $largest} {
      set largest $best
      set farthest [list [expr {$best / $dbu}] $name $master_name $x $y $nearest]
    }
  }
  if {[llength $farthest]} {
    lassign $farthest distance name master_name x y nearest
    puts [format "check_spares: farthest logic cell %s (%s) at %s um, %.1f um from cluster %d at %s um" \
      $name $master_name [at $x $y] $distance $nearest [at {*}$centroid($nearest)]]
  }
  puts [format "check_spares: %d logic cells beyond %s um, measured in %.1f s" \
    $beyond $limit [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Report the spare area and the placed utilization
step "summing areas" {
  set area_unit [expr {double($dbu) * $dbu}]
  puts [format "check_spares: spare cells %.0f um2, %.1f um2 a cluster, in a core of %.0f um2" \
    [expr {$spare_area / $area_unit}] [expr {$spare_area / $area_unit / [llength $clusters]}] [expr {$core_area / $area_unit}]]
  puts [format "check_spares: placed utilization %.2f%% with spares, %.2f%% without" \
    [expr {100 * $placed_area / $core_area}] [expr {100 * ($placed_area - $spare_area) / $core_area}]]
}

finish
