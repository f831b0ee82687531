# Foreign wire beside a clock trunk

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set sink u_slice0/core_clk
if {[info exists ::env(CASE_SINK)]} {
  set sink $::env(CASE_SINK)
}

# Find the longest Metal4 or Metal5 segment of the trunk that feeds the sink
set slash [string last / $sink]
set inst [$block findInst [string range $sink 0 [expr {$slash - 1}]]]
set net [[$inst findITerm [string range $sink [expr {$slash + 1}] end]] getNet]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set longest ""
set longest_length 0
$iterator begin [$net getWire]
while {[$iterator getNextPath $path]} {
  while {[$iterator getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal4 Metal5}} {
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$length > $longest_length} {
        set longest [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set longest_length $length
      }
    }
  }
}
if {$longest eq ""} {
  error "case: net [$net getName] has no segment on Metal4 or Metal5"
}

# Run a minimum-width wire of a new net along its middle half
# The 0.30 um gap is legal for the layer (0.21 um) but under the trunk's
# 0.42 um, as if the router had ignored the rule's spacing.
lassign $longest layer xl yl xh yh
set gap [expr {round(0.30 * $dbu)}]
set offset [expr {$gap + [$layer getWidth] / 2}]
set neighbour [odb::dbNet_create $block case_neighbour]
set wire [odb::dbWire_create $neighbour]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
if {$xh - $xl > $yh - $yl} {
  set y [expr {$yh + $offset}]
  $encoder addPoint [expr {$xl + ($xh - $xl) / 4}] $y
  $encoder addPoint [expr {$xh - ($xh - $xl) / 4}] $y
} else {
  set x [expr {$xh + $offset}]
  $encoder addPoint $x [expr {$yl + ($yh - $yl) / 4}]
  $encoder addPoint $x [expr {$yh - ($yh - $yl) / 4}]
}
$encoder end
puts "case: net case_neighbour on [$layer getName] [expr {double($gap) / $dbu}] um beside net [$net getName]"
write_db $::env(CASE_DB)
