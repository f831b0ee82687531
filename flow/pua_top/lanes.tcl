# Lane buffers of the north slices

# Buffer every lane of a north slice at the top of the strip
# A lane from a north slice crosses the south slice on the TopMetal1 column of
# its pin. Global routing cannot see the column: from a strip cell it picks
# any vertical on the way, and on the full columns over the south slice it
# then moves lanes into the vertical channel and round the slices. A buffer
# placed under the pin's own column makes the lane a straight two-pin net,
# which global routing routes on that column. The lane net is dont_touch, so
# that repair does not split it, and the buffers stay fixed through global
# placement (stitch.tcl frees them for legalization).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set site [expr {round(0.48 * $dbu)}]

# Find the north slices and the top rows of the strip under them
set slices [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]]
set north [lrange $slices 2 3]
set strip_top [tcl::mathfunc::min {*}[lmap slice [lrange $slices 0 1] {[$slice getBBox] yMin}]]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set top [expr {$y + [[$row getSite] getHeight]}]
  if {$top <= $strip_top && [$row getSiteCount] > 1000} {
    lappend rows [list $y $row]
  }
}
set rows [lmap entry [lrange [lsort -integer -index 0 -decreasing $rows] 0 1] {lindex $entry 1}]
if {[llength $rows] != 2} {
  error "lanes: no two full rows under the south slices"
}

# Collect what already stands in those rows
set taken [dict create]
foreach row $rows {
  dict set taken [$row getName] {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    lassign [$row getOrigin] x y
    if {[$box yMin] < $y + [[$row getSite] getHeight] && [$box yMax] > $y} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

# Free site nearest to a wanted left edge
proc lane_slot {row wanted width} {
  upvar taken taken site site
  lassign [$row getOrigin] origin y
  set last [expr {$origin + $site * [$row getSiteCount] - $width}]
  set base [expr {$origin + $site * round(($wanted - $origin) / double($site))}]
  for {set step 0} {$step < 200} {incr step} {
    foreach x [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
      if {$x < $origin || $x > $last} {
        continue
      }
      set clear 1
      foreach span [dict get $taken [$row getName]] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  error "lanes: no free site near [expr {double($wanted) / 1000}] in [$row getName]"
}

# Gather the lanes, west to east
set lanes {}
foreach slice $north {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "core_clk"} {
      continue
    }
    set box [$iterm getBBox]
    lappend lanes [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
  }
}
set lanes [lsort -integer -index 0 $lanes]

# Split each lane net at a buffer under its column
set width [$buffer_master getWidth]
set count 0
set held {}
foreach entry $lanes {
  lassign $entry column iterm
  set slice [$iterm getInst]
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  set name "lane_[$slice getName]_[regsub -all {[^A-Za-z0-9]} $pin _]"
  set lane [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  $iterm disconnect
  $iterm connect $lane
  if {[$iterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $lane
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $lane
  }

  # Alternate the two rows, since the buffer is wider than a column
  set row [lindex $rows [expr {$count % 2}]]
  set x [lane_slot $row [expr {$column - $width / 2}] $width]
  lassign [$row getOrigin] origin y
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend held $lane
  dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
  incr count
}

global_connect
foreach lane $held {
  $lane setDoNotTouch 1
}
puts "lanes: $count lane buffers under the columns of [join [lmap slice $north {$slice getName}] { and }]"
