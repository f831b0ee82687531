# Trial global route of the placed top

set results build/pua_top/results/ihp-sg13g2/pua_top/base
set reports build/pua_top/reports

# Route the placed database globally
read_db $results/3_place.odb
source flow/pua_top/setup.tcl
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

# Count the layers on which north-slice nets cross the south slices
# The lanes of slices 1 and 2 must cross slices 0 and 3 on TopMetal1. A net
# counts when one of its guides spans the middle row of a south slice, 20 um
# or more inside the slice's side edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {20 * $dbu}]
set south {}
foreach name {u_slice0 u_slice3} {
  set box [[$block findInst $name] getBBox]
  lappend south [list [expr {[$box xMin] + $inset}] [expr {[$box xMax] - $inset}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set nets {}
foreach name {u_slice1 u_slice2} {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
set over [dict create]
dict for {name net} $nets {
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach area $south {
      lassign $area x_min x_max middle
      if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] < $middle && [$box yMax] > $middle} {
        lappend layers [[$guide getLayer] getName]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    dict incr over $layer
  }
}
puts "top_groute: [dict size $nets] north-slice nets"
dict for {layer count} $over {
  puts "top_groute: $count north-slice nets cross a south slice on $layer"
}
if {![dict exists $over TopMetal1]} {
  puts "top_groute: no north-slice net crosses a south slice on TopMetal1"
}

# Keep the guides for a closer look at single nets
write_guides $reports/groute.guide

# Sort the overflowing cells by place
set regions [dict create]
set stream [open $reports/groute_congestion.rpt]
while {[gets $stream line] >= 0} {
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
    continue
  }
  set place strip
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set box [[$block findInst $name] getBBox]
    if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
      set place $name
    }
  }
  if {$place eq "strip" && $y * $dbu >= [[[$block findInst u_slice0] getBBox] yMin]} {
    set place channels
  }
  dict incr regions $place
}
close $stream
dict for {place count} $regions {
  puts "top_groute: $count overflowing cells over $place"
}
