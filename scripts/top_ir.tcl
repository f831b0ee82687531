# Static drop of the top at its taps

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "top_ir: FAIL ($text)"
  exit 1
}

# Settings and inputs
set odb [setting TOP_IR_ODB build/signoff/pua_top/layout/final.odb]
set power_table [setting TOP_IR_POWER build/signoff/pua_top/power/instances.tsv]
set slice_report [setting TOP_IR_SLICE_REPORT build/signoff/pua_slice/report.json]
set config [setting TOP_IR_CONFIG signoff/pua_top.common.toml]
set out [setting TOP_IR_OUT build/top_ir]
set grid_scripts [setting TOP_IR_GRID ""]
set repeater_rows [setting TOP_IR_REPEATER_ROWS 0]
set technology_lef [setting TOP_IR_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
foreach path [list $odb $power_table $slice_report $config $technology_lef {*}$grid_scripts] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}
file mkdir $out

# Limits
# The top's share of the drop is 0.8% of the supply at the power corner.
# Channel rails carry at most half of the LEF's DC limit at 1.25 times the
# workload's current.
set text [read [set stream [open $config]]]
close $stream
if {![regexp {(?n)^corner\s*=\s*"([^"]*_(\d+)p(\d+)V_[^"]*)"} $text -> corner whole fraction]} {
  fail "$config names no power corner with its supply"
}
set volts [expr {double("$whole.$fraction")}]
puts "top_ir: power corner $corner, $volts V"
set share 0.8
set load_scale 1.25
set derate 0.5

# A channel repeater draws 5.3 uW at 1.32 V, the 0.51 mA of a north slice's
# 128 beat repeaters driving 172 fF lanes at the workload's toggle rate.
set repeater_watts 5.3e-6

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "top_ir: $odb"

# Take the resistances and the Metal1 limit from the technology LEF
# The flow's database holds other sheet and cut resistances (Metal1 at
# 1.37 ohm a square, the lower cuts at 2 ohm), so the solver gets the LEF's.
set stream [open $technology_lef]
set metal1_limit ""
set name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set name ""
  } elseif {$name ne "" && $layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
  } elseif {$name eq "Metal1" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> limit]} {
    set metal1_limit $limit
  }
}
close $stream
if {$metal1_limit eq ""} {
  fail "$technology_lef gives no DC limit for Metal1"
}
set bound [expr {$derate * $metal1_limit}]
foreach name {Metal1 Via1 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  append resistances " $name [[$tech findLayer $name] getResistance]"
}
puts "top_ir: resistances from $technology_lef:$resistances"

# Find the channel between the slice rows
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]
if {"NULL" in $slices} {
  fail "$odb holds no u_slice0 to u_slice3"
}
set channel_bottom [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMax}]]
set channel_top [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMin}]]
# The strip's top rows lie under the south slices' 14 um halos
set south_edge [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set strip_rows [expr {round(16 * $dbu)}]
set channel_west [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] xMin}]]
set channel_east [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] xMax}]]

# Build the grid again from the given scripts
# Signal wires go first, as they would be absent when the flow draws the grid.
if {$grid_scripts ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The slices' grids name their instances, which pdngen matches as a pattern:
  # the trunk's buffers beside the slices' clock pins, added after the flow
  # drew the grid, would take such a grid too.
  # They get their names back once the grid stands.
  set renamed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_slice\d} $name] && ![regexp {^u_slice\d$} $name]} {
      $inst rename "grid_hidden_[llength $renamed]"
      lappend renamed $inst $name
    }
  }
  if {![info exists ::env(TOP_CHANNEL)]} {
    set ::env(TOP_CHANNEL) 40
  }
  foreach script $grid_scripts {
    source $script
    if {[file tail $script] eq "pdn.tcl"} {
      pdngen
    }
  }
  foreach {inst name} $renamed {
    $inst rename $name
  }
  puts "top_ir: grid drawn again by [join $grid_scripts {, }]"
}

# Add a repeater under every north lane in the channel
# Each lane buffer of the strip stands under its lane's column. Its repeater
# goes in the channel at the same x, in turn over the given number of rows
# nearest the north slices, or over all of them.
set repeaters {}
if {$repeater_rows eq "all"} {
  set repeater_rows 1000
}
if {$repeater_rows > 0} {
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y >= $channel_bottom && $y + [[$row getSite] getHeight] <= $channel_top && [$row getSiteCount] > 1000} {
      lappend rows [list $y [$row getOrient]]
    }
  }
  set rows [lrange [lsort -integer -index 0 -decreasing $rows] 0 [expr {$repeater_rows - 1}]]
  if {![llength $rows]} {
    fail "no full row in the channel"
  }
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![string match lane_*_buffer [$inst getName]]} continue
    list [[$inst getBBox] xMin] $inst
  }]]
  foreach lane $lanes {
    set row [lindex $rows [expr {[llength $repeaters] % [llength $rows]}]]
    set repeater [odb::dbInst_create $block $master "channel_repeater_[llength $repeaters]"]
    $repeater setOrient [lindex $row 1]
    $repeater setLocation [lindex $lane 0] [lindex $row 0]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  puts [format "top_ir: %d channel repeaters over %d rows, %.3f mA" [llength $repeaters] [llength $rows] \
    [expr {[llength $repeaters] * $repeater_watts / $volts * 1e3}]]
}

# Keep the grid for the current-density check
if {[setting TOP_IR_SAVE 0]} {
  write_db [file join $out grid.odb]
}

# Load every instance with its power from the sign-off run
# The table names instances without the escapes of the database.
set stream [open $power_table]
set header [split [gets $stream] \t]
set column [lsearch -exact $header total_w]
if {[lindex $header 0] ne "instance" || $column < 0} {
  fail "$power_table has no instance and total_w columns"
}
set powers [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set powers [lindex $fields 0] [lindex $fields $column]
}
close $stream
foreach repeater $repeaters {
  dict set powers [$repeater getName] $repeater_watts
}

# Each slice draws the power of its own sign-off run
set stream [open $slice_report]
set report [read $stream]
close $stream
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> slice_mw]} {
  fail "$slice_report gives no power_mw"
}
foreach slice $slices {
  dict set powers [$slice getName] [expr {$slice_mw / 1e3}]
}
set loaded 0
set watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    set watts [expr {$watts + [dict get $powers $name]}]
    incr loaded
  }
}
if {!$loaded} {
  fail "no instance of $power_table is in $odb"
}
puts [format "top_ir: %d of %d instances loaded, %.2f mW" $loaded [llength [$block getInsts]] [expr {$watts * 1e3}]]

# Read the taps from the sign-off configuration
set taps {}
foreach net_name {VDD VSS} {
  set list ""
  set inside 0
  foreach line [split $text \n] {
    if {[regexp "^sources\\.$net_name\\s*=" $line]} {
      set inside 1
    } elseif {$inside && ![regexp {^\s} $line]} {
      break
    }
    if {$inside} {
      append list $line
    }
  }
  set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list]
  if {![llength $points]} {
    fail "$config gives no power sources for $net_name"
  }
  foreach {- layer x y} $points {
    dict lappend taps $net_name [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}


# The busiest Metal1 rail segment of a net inside a box
# Returns the ratio to the derated limit at 1.25 times the current, the
# current in mA and the place, or nothing when no rail lies in the box.
proc busiest_rail {net current_file west east bottom top} {
  global dbu load_scale bound
  set rails {}
  foreach supply_wire [$net getSWires] {
    foreach box [$supply_wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1" \
          && [$box yMin] >= $bottom && [$box yMax] <= $top} {
        lappend rails [list [$box yMin] [$box yMax] [$box getDY]]
      }
    }
  }
  if {![llength $rails]} {
    return ""
  }
  set busiest {0.0 0.0 {}}
  set stream [open $current_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    if {$layer0 ne "Metal1" || $layer1 ne "Metal1"} {
      continue
    }
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    if {$x < $west || $x > $east || $y < $bottom || $y > $top} {
      continue
    }
    foreach rail $rails {
      lassign $rail rail_y0 rail_y1 width
      if {$y >= $rail_y0 && $y <= $rail_y1} {
        set milliamps [expr {abs($amps) * 1e3 * $load_scale}]
        set ratio [expr {$milliamps / ($width / double($dbu)) / $bound}]
        if {$ratio > [lindex $busiest 0]} {
          set busiest [list $ratio $milliamps "([format %.2f [expr {$x / $dbu}]], [format %.2f [expr {$y / $dbu}]])"]
        }
        break
      }
    }
  }
  close $stream
  return $busiest
}

# Solve each rail fed at its taps alone
# The strap pins become plain wires, and each tap becomes a pin as wide and
# high as the strap under it.
set verdicts {}
set results {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0.0}]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_tap]
  }
  set pin [odb::dbBPin_create $port]
  foreach tap [dict get $taps $net_name] {
    lassign $tap layer_name x y
    set layer [$tech findLayer $layer_name]
    set strap ""
    foreach supply_wire [$net getSWires] {
      foreach box [$supply_wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] \
            && [$box yMin] <= $y && $y <= [$box yMax]} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      fail "the $net_name tap at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] lies on no $layer_name strap"
    }
    set half [expr {[$strap getDY] / 2}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
  }
  $pin setPlacementStatus FIRM

  set voltage_file [file join $out $net_name.voltage.csv]
  set current_file [file join $out $net_name.current.csv]
  file delete -force $voltage_file $current_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $current_file
  if {![file isfile $voltage_file] || ![file isfile $current_file]} {
    fail "the solver wrote no results for $net_name"
  }

  # Find the worst drop, over all and in the channel rows
  set nominal [expr {$net_name eq "VDD" ? $volts : 0.0}]
  set worst {0.0 {}}
  set channel_worst {0.0 {}}
  set stream [open $voltage_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst_name - - x y voltage
    set drop [expr {abs($voltage - $nominal)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop "$inst_name ($x, $y)"]
    }
    if {$y * $dbu >= $channel_bottom && $y * $dbu <= $channel_top && $x * $dbu >= $channel_west \
        && $x * $dbu <= $channel_east && $drop > [lindex $channel_worst 0]} {
      set channel_worst [list $drop "$inst_name ($x, $y)"]
    }
  }
  close $stream

  # Find the busiest Metal1 segment in the channel rows and in the strip's
  # top rows, which the south slices' halos keep free of the strip's stripes
  set channel_busiest [busiest_rail $net $current_file $channel_west $channel_east $channel_bottom $channel_top]
  set strip_busiest [busiest_rail $net $current_file [[$block getCoreArea] xMin] [[$block getCoreArea] xMax] \
    [expr {$south_edge - $strip_rows}] $south_edge]
  if {$channel_busiest eq "" || $strip_busiest eq ""} {
    fail "$net_name has no Metal1 rail in the channel or in the strip's top rows"
  }

  set percent [expr {[lindex $worst 0] / $volts * 100}]
  set channel_percent [expr {[lindex $channel_worst 0] / $volts * 100}]
  puts [format "top_ir: %s worst drop %.2f mV (%.3f%%) at %s" $net_name [expr {[lindex $worst 0] * 1e3}] \
    $percent [lindex $worst 1]]
  puts [format "top_ir: %s channel rows: worst drop %.2f mV (%.3f%%) at %s" $net_name \
    [expr {[lindex $channel_worst 0] * 1e3}] $channel_percent [lindex $channel_worst 1]]
  foreach {place busiest} [list "channel rows" $channel_busiest "strip's top rows" $strip_busiest] {
    puts [format "top_ir: %s %s: busiest Metal1 segment %.4f mA at 1.25 times, %.3f of the limit, at %s" \
      $net_name $place [lindex $busiest 1] [lindex $busiest 0] [lindex $busiest 2]]
  }
  if {$percent > $share} {
    lappend verdicts [format "%s drop %.3f%% over the %.1f%% share" $net_name $percent $share]
  }
  foreach {place busiest} [list channel $channel_busiest strip $strip_busiest] {
    if {[lindex $busiest 0] > 1.0} {
      lappend verdicts [format "%s %s rail at %.3f of its limit" $net_name $place [lindex $busiest 0]]
    }
  }
}

if {[llength $verdicts]} {
  fail [join $verdicts "; "]
}
puts "top_ir: PASS"
