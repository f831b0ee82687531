# Trial global route of the placed top

set results build/pua_top/results/ihp-sg13g2/pua_top/base
set reports build/pua_top/reports

# Route the placed database globally
read_db $results/3_place.odb
source flow/pua_top/setup.tcl
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

# Count the layers that north-slice nets use over the south slices
# The lanes of slices 1 and 2 must cross slices 0 and 3 on TopMetal1. A
# guide counts when it lies 20 um or more inside a south slice, clear of the
# cells that the slice edges share with the channels.
set block [ord::get_db_block]
set inset [expr {20 * [$block getDbUnitsPerMicron]}]
set south {}
foreach name {u_slice0 u_slice3} {
  set box [[$block findInst $name] getBBox]
  lappend south [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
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
      lassign $area x_min y_min x_max y_max
      if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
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
    set dbu [$block getDbUnitsPerMicron]
    if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
      set place $name
    }
  }
  if {$place eq "strip" && $y * [$block getDbUnitsPerMicron] >= [[[$block findInst u_slice0] getBBox] yMin]} {
    set place channels
  }
  dict incr regions $place
}
close $stream
dict for {place count} $regions {
  puts "top_groute: $count overflowing cells over $place"
}
