# Slice abstract LEF

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract with every occupied layer blocked
set bloated [file rootname $::env(ABSTRACT_LEF)]_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# Block Metal1 to Metal5 over the whole outline, and TopMetal1 nowhere
# The top runs its lane wires and supply columns on TopMetal1 over the
# slice, so there only the strap pins, which the LEF carries as VDD and VSS,
# may stand in their way. The slice routes on every lower layer.
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {$value / double($dbu)}}]]
set obstructions "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstructions "  END\n"

# Put these in place of the written obstructions
set input [open $bloated]
set text [read $input]
close $input
set first [string first "  OBS\n" $text]
set last [string first "  END\n" $text $first]
if {$first < 0 || $last < 0} {
  error "abstract: no obstructions found in $bloated"
}
set output [open $::env(ABSTRACT_LEF) w]
puts -nonewline $output [string replace $text $first [expr {$last + 5}] $obstructions]
close $output
file delete $bloated

# Count the strap pins that block TopMetal1
set straps 0
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        incr straps
      }
    }
  }
}
puts "abstract: $::env(ABSTRACT_LEF) blocks Metal1 to Metal5 over $outline, and TopMetal1 at $straps strap pins"
