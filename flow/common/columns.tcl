# TopMetal1 column plan

# Supply columns repeat every 46 columns (150.88 um). In each repeat the
# slice's own straps take columns 11 and 13 and the top's supply columns take
# 34 and 36. A supply strap is 2.0 um wide, since a TopVia2 cut with its
# enclosure needs 1.9 um of TopMetal1, so a 1.64 um wire on the next column
# would stand 1.5 um from it, under the 1.64 um spacing. The columns next to
# each supply column (10, 12, 14, 33, 35 and 37) are therefore kept free.
# Slice pins and the top's lane wires use every other column.
namespace eval columns {
  variable pitch 3.28
  variable offset 1.64
  variable repeat 46
  variable supply {slice_vdd 11 slice_vss 13 top_vdd 34 top_vss 36}
  variable strap_width 2.0

  # Centre of a column, counted from the slice's west edge
  proc x {column} {
    variable pitch
    variable offset
    return [expr {$offset + $pitch * $column}]
  }

  proc is_supply {column} {
    variable repeat
    variable supply
    return [expr {($column % $repeat) in [dict values $supply]}]
  }

  # A supply column or one next to it, which no signal may use
  proc is_reserved {column} {
    variable repeat
    variable supply
    foreach used [dict values $supply] {
      if {abs(($column % $repeat) - $used) <= 1} {
        return 1
      }
    }
    return 0
  }
}
