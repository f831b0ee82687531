# North lane column check

source [file join [file dirname [info script]] .. flow common columns.tcl]

set failures 0
set first_failure ""

proc fail {message} {
  if {$::failures == 0} {
    set ::first_failure $message
  }
  incr ::failures
  puts "FAIL $message"
}

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# List a lane's shapes as {layer xl yl xh yh}
# Ordinary wires come first, then special wires, then global-route guides,
# so the check serves before and after detailed routing.
proc lane_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend shapes [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    return [list wire $shapes]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $shapes]} {
    return [list special $shapes]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend shapes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list guide $shapes]
}

# Read the database
if {![info exists ::env(CHECK_DB)]} {
  puts "check_lanes: FAIL (CHECK_DB is not set)"
  exit 1
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "check_lanes: FAIL (cannot read $::env(CHECK_DB): $message)"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($columns::pitch * $dbu)}]
set offset [expr {round($columns::offset * $dbu)}]
puts "check_lanes: $::env(CHECK_DB)"

# Sort the slices into rows
set slices [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]]
set south_bottom [tcl::mathfunc::max {*}[lmap slice [lrange $slices 0 1] {[$slice getBBox] yMin}]]
set south_top [tcl::mathfunc::min {*}[lmap slice [lrange $slices 0 1] {[$slice getBBox] yMax}]]

# Check every lane of the north slices
# A lane passes when its TopMetal1 runs on the column of its pin across the
# whole south slice, and no other layer of it crosses that slice.
set count 0
puts [format "%-44s %6s %6s %9s %9s  %s" lane column own x_column x_wire source]
foreach slice [lrange $slices 2 3] {
  set box [$slice getBBox]
  set mirrored [expr {[$slice getOrient] eq "MY"}]
  foreach iterm [$slice getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "core_clk"} {
      continue
    }
    incr count
    set pin_box [$iterm getBBox]
    set middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set column [expr {round(double($middle - $offset) / $pitch)}]
    set column_x [expr {$offset + $column * $pitch}]
    set local [expr {$mirrored ? ([$box xMax] - $middle) : ($middle - [$box xMin])}]
    set own [expr {round(double($local - $offset) / $pitch)}]
    set name "lane_[$slice getName]_[regsub -all {[^A-Za-z0-9]} $pin _]"
    if {[columns::is_reserved $own]} {
      fail "$name: pin on reserved column $own"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "$name: no lane net"
      continue
    }
    lassign [lane_shapes $net] source shapes

    # Collect the TopMetal1 pieces and the crossings on other layers
    set xs {}
    set low {}
    set high {}
    set elsewhere {}
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$y1 >= $south_top || $y2 <= $south_bottom} {
        continue
      }
      if {$layer ne "TopMetal1"} {
        lappend elsewhere "$layer at x [um $x1] to [um $x2]"
        continue
      }
      if {$source eq "guide"} {
        if {$column_x < $x1 || $column_x > $x2} {
          lappend xs [um [expr {($x1 + $x2) / 2}]]
        }
      } else {
        lappend xs [um [expr {($x1 + $x2) / 2}]]
      }
      lappend low $y1
      lappend high $y2
    }
    set xs [lsort -unique $xs]
    if {[llength $xs]} {
      set shown [join $xs ,]
    } elseif {$source eq "guide"} {
      set shown "in guide"
    } else {
      set shown none
    }
    puts [format "%-44s %6d %6d %9s %9s  %s" $name $column $own [um $column_x] $shown $source]

    if {![llength $low]} {
      fail "$name: no TopMetal1 over the south slice"
    } elseif {[tcl::mathfunc::min {*}$low] > $south_bottom || [tcl::mathfunc::max {*}$high] < $south_top} {
      fail "$name: TopMetal1 covers only [um [tcl::mathfunc::min {*}$low]] to [um [tcl::mathfunc::max {*}$high]] of the south slice"
    }
    if {$source eq "guide"} {
      if {[llength $xs]} {
        fail "$name: TopMetal1 guide off column x [um $column_x]"
      }
    } elseif {$xs ne [list [um $column_x]]} {
      fail "$name: TopMetal1 at x $xs, column at [um $column_x]"
    }
    foreach crossing $elsewhere {
      fail "$name: crosses the south slice on $crossing"
    }
  }
}

if {$count == 0} {
  fail "no north-slice pins found"
}
if {$failures} {
  puts "check_lanes: FAIL ($failures failures in $count lanes, first: $first_failure)"
  exit 1
}
puts "check_lanes: PASS ($count lanes on their columns)"
exit 0
