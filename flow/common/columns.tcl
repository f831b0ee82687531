# TopMetal1 column plan

# Supply columns repeat every 46 columns (150.88 um). In each repeat the
# slice's own straps take columns 11 and 13 and the top's supply columns take
# 34 and 36. Slice pins and the top's lane wires use every other column.
namespace eval columns {
  variable pitch 3.28
  variable offset 1.64
  variable repeat 46
  variable supply {slice_vdd 11 slice_vss 13 top_vdd 34 top_vss 36}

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
}
