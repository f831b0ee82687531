# Clock trunk check

source [file join [file dirname [info script]] check_common.tcl]
set trunks {}
set total_length 0.0

# Print at most 20 failures of one net, but count them all
proc fail {message {net ""}} {
  count_failure [expr {$net eq "" ? "" : "net $net"}] $message
}

proc finish {} {
  if {$::failures} {
    puts "check_trunks: FAIL ($::failures failures, first: $::first_failure)"
    exit 1
  }
  puts [format "check_trunks: PASS (%d nets, %.1f um)" [llength $::trunks] $::total_length]
  exit 0
}

proc step {name body} {
  run_step check_trunks $name $body
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc at {xl yl xh yh} {
  format "(%.2f, %.2f)" [expr {($xl + $xh) / 2.0 / $::dbu}] [expr {($yl + $yh) / 2.0 / $::dbu}]
}

# Measure the edge-to-edge distance of two rectangles, zero when they touch
proc distance {axl ayl axh ayh bxl byl bxh byh} {
  set dx [expr {max(0, $bxl - $axh, $axl - $bxh)}]
  set dy [expr {max(0, $byl - $ayh, $ayl - $byh)}]
  expr {hypot($dx, $dy)}
}

# List the metal of a routed wire as {layer xl yl xh yh kind}
# The kind is segment, via or patch.
proc wire_boxes {wire} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
      }
    }
  }

  # Add the patches
  # The path iterator skips them and the decoder's getRect is not wrapped
  # for Tcl, so the four offsets are read from the wire's raw data after the
  # patch's opcode. They count from the last point of the path.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set point $junction([$decoder getJunctionValue])
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set junction([$decoder getJunctionId]) $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
      set junction([$decoder getJunctionId]) $point
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lassign $point x y
      lappend boxes [list $layer \
        [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
        [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}] patch]
    }
  }
  return $boxes
}

# Read the inputs
set sinks {u_slice0/core_clk u_slice1/core_clk u_slice2/core_clk u_slice3/core_clk}
if {[info exists ::env(CHECK_SINKS)] && [string trim $::env(CHECK_SINKS)] ne ""} {
  set sinks [regexp -all -inline {\S+} $::env(CHECK_SINKS)]
}
set root core_clk
if {[info exists ::env(CHECK_ROOT)] && $::env(CHECK_ROOT) ne ""} {
  set root $::env(CHECK_ROOT)
}
set layers {Metal4 Metal5}

# Read the routed database
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  fail "routed database CHECK_DB=[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}] not found"
  finish
}
step "reading $::env(CHECK_DB)" {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
}

# Take the layer minima from the technology LEF
# WIDTH is the minimum width, and the minimum spacing is the smallest plain
# SPACING or SPACINGTABLE entry. The database must agree on the width.
if {[info exists ::env(CHECK_TECH_LEF)]} {
  set tech_lef $::env(CHECK_TECH_LEF)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
} else {
  set tech_lef ""
}
step "reading layer rules from $tech_lef" {
  set channel [open $tech_lef]
  set inside ""
  foreach line [split [read $channel] \n] {
    regsub {#.*} $line {} line
    if {$inside eq "" && [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set inside $name
      set body($name) ""
    } elseif {$inside ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $inside} {
      set inside ""
    } elseif {$inside ne ""} {
      append body($inside) " $line"
    }
  }
  close $channel
  foreach layer $layers {
    if {![info exists body($layer)]} {
      fail "layer $layer is not in $tech_lef"
      continue
    }
    set min_width ""
    set spacings {}
    foreach statement [split $body($layer) ";"] {
      set words [regexp -all -inline {\S+} $statement]
      switch -- [lindex $words 0] {
        WIDTH {
          if {$min_width eq ""} {
            set min_width [lindex $words 1]
          }
        }
        MINWIDTH {
          set min_width [lindex $words 1]
        }
        SPACING {
          if {[llength $words] == 2} {
            lappend spacings [lindex $words 1]
          }
        }
        SPACINGTABLE {
          set started 0
          set skip 0
          foreach word [lrange $words 1 end] {
            if {$skip} {
              set skip 0
            } elseif {$word in {WIDTH PRL}} {
              set started 1
              set skip 1
            } elseif {$started && [string is double -strict $word]} {
              lappend spacings $word
            }
          }
        }
      }
    }
    if {$min_width eq "" || ![llength $spacings]} {
      fail "no minimum width or spacing for $layer in $tech_lef"
      continue
    }
    set min_spacing [tcl::mathfunc::min {*}$spacings]
    set need_width($layer) [expr {round(2 * $min_width * $dbu)}]
    set need_spacing($layer) [expr {round(2 * $min_spacing * $dbu)}]
    set db_width [[$tech findLayer $layer] getWidth]
    if {$db_width != round($min_width * $dbu)} {
      fail "$layer width in the database ([um $db_width] um) differs from $tech_lef ($min_width um)"
    }
    puts "check_trunks: $layer minimum width $min_width um, spacing $min_spacing um, so at least [um $need_width($layer)] um wide and [um $need_spacing($layer)] um apart"
  }
}
if {$failures} {
  finish
}

# Trace every sink back to the root port
# A net joins the trunks only when its sink reaches the root, so a failed
# trace does not bring a data net into the later checks.
step "tracing [llength $sinks] sinks to port $root" {
  set root_bterm [$block findBTerm $root]
  if {$root_bterm eq "NULL" || [$root_bterm getNet] eq "NULL"} {
    fail "root port $root not found or not connected"
    finish
  }
  set root_net [[$root_bterm getNet] getName]
  foreach sink $sinks {
    set slash [string last / $sink]
    set inst [$block findInst [string range $sink 0 [expr {$slash - 1}]]]
    set pin [string range $sink [expr {$slash + 1}] end]
    if {$slash < 1 || $inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      fail "sink $sink not found"
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set steps {}
    set nets {}
    while {1} {
      if {$net eq "NULL"} {
        fail "sink $sink: a pin on the way to $root has no net"
        break
      }
      set name [$net getName]
      lappend nets $name
      if {$name eq $root_net} {
        lappend steps "port $root"
        puts "trace: $sink <- [join $steps { <- }]"
        foreach name $nets {
          if {$name ni $trunks} {
            lappend trunks $name
          }
        }
        break
      }
      if {[llength [$net getBTerms]]} {
        fail "sink $sink reaches port [[lindex [$net getBTerms] 0] getName] on net $name, not $root"
        break
      }
      set drivers [net_drivers $net]
      if {[llength $drivers] != 1} {
        fail "sink $sink cannot be traced: net $name has [llength $drivers] drivers"
        break
      }
      set driver [[lindex $drivers 0] getInst]
      set master [$driver getMaster]
      set inputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] in {INPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs [$mterm getName]
        }
      }
      if {![string match CORE* [$master getType]] || [llength $inputs] != 1} {
        fail "sink $sink: [$driver getName] ([$master getName], inputs [join $inputs {, }]) drives net $name on the way to $root, not a buffer or inverter"
        break
      }
      lappend steps "[$driver getName] ([$master getName])"
      if {[llength $steps] > 100} {
        fail "sink $sink: no root after 100 cells, loop in the tree"
        break
      }
      set net [[$driver findITerm [lindex $inputs 0]] getNet]
    }
  }
  puts "check_trunks: [llength $trunks] trunk nets: $trunks"
}
if {![llength $trunks]} {
  fail "no trunk net found"
  finish
}

# Allow pin access within this distance of a pin of the net
# A trunk meets a buffer pin on Metal1 and a slice pin on Metal4, so each end
# has a via stack, a short jog on Metal2 or Metal3 to the access point and
# the router's minimum-area patches. A 0.20 um wide patch of 0.144 um2 is
# 0.72 um long and reaches about 0.6 um past the pin. Such metal is counted
# and must lie within this distance of the pin's bounding box.
set landing 1.0
if {[info exists ::env(CHECK_LANDING)]} {
  set landing $::env(CHECK_LANDING)
}

# Check the layers and widths of every trunk net
# Metal on Metal4 or Metal5 inside a wide segment of the net is part of that
# segment and is left out of the spacing check.
step "checking layers and widths, pin access within $landing um" {
  set reach_limit [expr {round($landing * $dbu)}]
  set trunk_metal {}
  foreach name $trunks {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "trunk net $name is not routed"
      continue
    }
    set boxes [wire_boxes $wire]
    if {![llength $boxes]} {
      fail "trunk net $name has an empty wire"
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Find the segments at the trunk width
    set wide {}
    set narrowest ""
    foreach box $boxes {
      lassign $box layer xl yl xh yh kind
      set width [expr {min($xh - $xl, $yh - $yl)}]
      if {$kind eq "segment" && $layer in $layers && $width >= $need_width($layer)} {
        lappend wide $box
        if {$narrowest eq "" || $width < $narrowest} {
          set narrowest $width
        }
      }
    }
    if {![llength $wide]} {
      fail "net $name has no segment on [join $layers /] at the required width" $name
    }

    # Pass cuts between the trunk layers and metal inside a wide segment
    array unset length
    set landings 0
    set landing_layers {}
    set largest_reach 0
    foreach box $boxes {
      lassign $box layer xl yl xh yh kind
      set width [expr {min($xh - $xl, $yh - $yl)}]
      if {$kind eq "segment"} {
        if {![info exists length($layer)]} {
          set length($layer) 0
        }
        set length($layer) [expr {$length($layer) + max($xh - $xl, $yh - $yl) - $width}]
      }
      set tech_layer [$tech findLayer $layer]
      if {[$tech_layer getType] eq "CUT"} {
        if {[[$tech_layer getLowerLayer] getName] in $layers && [[$tech_layer getUpperLayer] getName] in $layers} {
          continue
        }
      } elseif {$layer in $layers} {
        if {$box in $wide} {
          lappend trunk_metal [list $name $layer $xl $yl $xh $yh]
          continue
        }
        set covered 0
        foreach segment $wide {
          lassign $segment other sxl syl sxh syh
          if {$other eq $layer && $xl >= $sxl && $yl >= $syl && $xh <= $sxh && $yh <= $syh} {
            set covered 1
            break
          }
        }
        if {$covered} {
          continue
        }
        lappend trunk_metal [list $name $layer $xl $yl $xh $yh]
      }

      # Allow the rest only as pin access
      set reach ""
      foreach pin $pins {
        lassign $pin pxl pyl pxh pyh
        set sticking_out [expr {max(0, $pxl - $xl, $xh - $pxh, $pyl - $yl, $yh - $pyh)}]
        if {$reach eq "" || $sticking_out < $reach} {
          set reach $sticking_out
        }
      }
      if {$reach ne "" && $reach <= $reach_limit} {
        incr landings
        if {$layer ni $landing_layers} {
          lappend landing_layers $layer
        }
        set largest_reach [expr {max($largest_reach, $reach)}]
      } elseif {$layer in $layers} {
        if {$kind eq "segment" && ($narrowest eq "" || $width < $narrowest)} {
          set narrowest $width
        }
        fail "net $name: $kind on $layer [um $width] um wide at [at $xl $yl $xh $yh], under [um $need_width($layer)] um and [um $reach] um from its nearest pin" $name
      } else {
        fail "net $name: $kind on $layer at [at $xl $yl $xh $yh], off [join $layers /] and [um $reach] um from its nearest pin" $name
      }
    }

    # Sum the figures of the net
    set figures {}
    set net_length 0
    foreach layer [lsort [array names length]] {
      lappend figures "$layer [format %.1f [expr {$length($layer) / double($dbu)}]] um"
      set net_length [expr {$net_length + $length($layer)}]
    }
    set total_length [expr {$total_length + double($net_length) / $dbu}]
    set rule [$net getNonDefaultRule]
    set figure($name) "rule [expr {$rule eq {NULL} ? {default} : [$rule getName]}], [join $figures {, }], narrowest segment [expr {$narrowest eq {} ? {none} : "[um $narrowest] um"}]"
    append figure($name) ", $landings pin access shapes ([join [lsort $landing_layers] { }]) within [um $largest_reach] um of a pin"
  }
}
if {![llength $trunk_metal]} {
  fail "no trunk metal on [join $layers /]"
  finish
}

# Index the trunk metal in a bucket grid
set bucket_size [expr {10 * $dbu}]
set index 0
lassign [lrange [lindex $trunk_metal 0] 2 5] trunk_xl trunk_yl trunk_xh trunk_yh
foreach item $trunk_metal {
  lassign $item name layer xl yl xh yh
  for {set i [expr {$xl / $bucket_size}]} {$i <= $xh / $bucket_size} {incr i} {
    for {set j [expr {$yl / $bucket_size}]} {$j <= $yh / $bucket_size} {incr j} {
      lappend bucket($layer,$i,$j) $index
    }
  }
  set trunk_xl [expr {min($trunk_xl, $xl)}]
  set trunk_yl [expr {min($trunk_yl, $yl)}]
  set trunk_xh [expr {max($trunk_xh, $xh)}]
  set trunk_yh [expr {max($trunk_yh, $yh)}]
  set nearest($index) ""
  incr index
}
puts "check_trunks: [llength $trunk_metal] trunk shapes on [join $layers /] indexed"

# Measure one shape of another owner against the trunk metal near it
# Neighbours are looked for up to 2 um away.
set search [expr {2 * $dbu}]
proc measure {owner layer xl yl xh yh} {
  upvar #0 bucket bucket nearest nearest trunk_metal trunk_metal search search bucket_size size
  if {$xl > $::trunk_xh + $search || $xh < $::trunk_xl - $search || $yl > $::trunk_yh + $search || $yh < $::trunk_yl - $search} {
    return
  }
  set seen {}
  for {set i [expr {($xl - $search) / $size}]} {$i <= ($xh + $search) / $size} {incr i} {
    for {set j [expr {($yl - $search) / $size}]} {$j <= ($yh + $search) / $size} {incr j} {
      if {![info exists bucket($layer,$i,$j)]} {
        continue
      }
      foreach index $bucket($layer,$i,$j) {
        if {$index in $seen} {
          continue
        }
        lappend seen $index
        lassign [lindex $trunk_metal $index] name - txl tyl txh tyh
        if {"net $name" eq $owner} {
          continue
        }
        set gap [distance $txl $tyl $txh $tyh $xl $yl $xh $yh]
        if {$gap < $search && ($nearest($index) eq "" || $gap < [lindex $nearest($index) 0])} {
          set nearest($index) [list $gap $owner $xl $yl $xh $yh]
        }
      }
    }
  }
}

# Measure the routed wires of every net
step "measuring routed wires" {
  set start [clock seconds]
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set owner "net [$net getName]"
      foreach box [wire_boxes $wire] {
        lassign $box layer xl yl xh yh
        if {$layer in $layers} {
          measure $owner $layer $xl $yl $xh $yh
        }
      }
    }
    if {[incr count] % 5000 == 0} {
      puts "check_trunks: $count nets measured"
    }
  }
  puts "check_trunks: wires of $count nets measured in [expr {[clock seconds] - $start}] s"
}

# Measure the special wires
step "measuring special wires" {
  foreach net [$block getNets] {
    set owner "net [$net getName]"
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            set layer [[$via_box getTechLayer] getName]
            if {$layer in $layers} {
              measure $owner $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
            }
          }
        } elseif {[[$box getTechLayer] getName] in $layers} {
          measure $owner [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

# Measure the block pins
step "measuring block pins" {
  foreach bterm [$block getBTerms] {
    set owner [expr {[$bterm getNet] eq "NULL" ? "port [$bterm getName]" : "net [[$bterm getNet] getName]"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $layers} {
          measure $owner [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

# Measure instance pins on the trunk layers
# Obstructions are left out unless CHECK_OBSTRUCTIONS is 1, because a
# partition's abstract covers the whole partition and abuts the pin that a
# trunk lands on.
set obstructions [expr {[info exists ::env(CHECK_OBSTRUCTIONS)] && $::env(CHECK_OBSTRUCTIONS) eq "1"}]
step "measuring instance pins[expr {$obstructions ? { and obstructions} : {}}]" {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists master_shapes($master_name)]} {
      set shapes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
              lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      if {$obstructions} {
        foreach box [$master getObstructions] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
            lappend shapes [list "" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      set master_shapes($master_name) $shapes
    }
    if {![llength $master_shapes($master_name)]} {
      continue
    }

    # Place the master's shapes by the instance's orientation and origin
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    foreach shape $master_shapes($master_name) {
      lassign $shape pin layer mxl myl mxh myh
      switch -- $orient {
        R0 {set box [list $mxl $myl $mxh $myh]}
        R90 {set box [list [expr {-$myh}] $mxl [expr {-$myl}] $mxh]}
        R180 {set box [list [expr {-$mxh}] [expr {-$myh}] [expr {-$mxl}] [expr {-$myl}]]}
        R270 {set box [list $myl [expr {-$mxh}] $myh [expr {-$mxl}]]}
        MY {set box [list [expr {-$mxh}] $myl [expr {-$mxl}] $myh]}
        MX {set box [list $mxl [expr {-$myh}] $mxh [expr {-$myl}]]}
        MYR90 {set box [list [expr {-$myh}] [expr {-$mxh}] [expr {-$myl}] [expr {-$mxl}]]}
        MXR90 {set box [list $myl $mxl $myh $mxh]}
      }
      lassign $box xl yl xh yh
      if {$pin eq ""} {
        set owner "obstruction of [$inst getName]"
      } else {
        set iterm [$inst findITerm $pin]
        set owner [expr {[$iterm getNet] eq "NULL" ? "pin [$inst getName]/$pin" : "net [[$iterm getNet] getName]"}]
      }
      measure $owner $layer [expr {$ox + $xl}] [expr {$oy + $yl}] [expr {$ox + $xh}] [expr {$oy + $yh}]
    }
  }
}

# Report the spacing failures and every net's figures
set index 0
foreach item $trunk_metal {
  lassign $item name layer xl yl xh yh
  if {$nearest($index) ne ""} {
    lassign $nearest($index) gap owner oxl oyl oxh oyh
    if {![info exists closest($name)] || $gap < [lindex $closest($name) 0]} {
      set closest($name) [list $gap $owner $layer $xl $yl $xh $yh]
    }
    if {$gap < $need_spacing($layer)} {
      fail [format "net %s: %s at %s is %.3f um from %s at %s, under %s um" \
        $name $layer [at $xl $yl $xh $yh] [expr {$gap / $dbu}] $owner [at $oxl $oyl $oxh $oyh] [um $need_spacing($layer)]] $name
    }
  }
  incr index
}
foreach name $trunks {
  if {![info exists figure($name)]} {
    continue
  }
  if {[info exists closest($name)]} {
    lassign $closest($name) gap owner layer xl yl xh yh
    set spacing [format "smallest spacing %.3f um to %s on %s at %s" [expr {$gap / $dbu}] $owner $layer [at $xl $yl $xh $yh]]
  } else {
    set spacing "nothing within [um $search] um"
  }
  puts "net $name: $figure($name), $spacing"
}

finish
