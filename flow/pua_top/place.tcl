# Placement blockages of the top

# Keep the global placer out of the slice channels
# The logic belongs in the south strip, near its pins and the header SRAMs.
# The blockage is soft, so buffers that repair puts on the long lane wires
# may still use these rows. The macro placer must not see it, since it
# counts soft blockages as lost area.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south [tcl::mathfunc::min {*}[lmap name {u_slice0 u_slice3} {[[$block findInst $name] getBBox] yMin}]]
set blockage [odb::dbBlockage_create $block [$core xMin] $south [$core xMax] [$core yMax]]
$blockage setSoft
puts "place: soft blockage over the slices from y [expr {double($south) / [$block getDbUnitsPerMicron]}]"

source [file join [file dirname [info script]] lanes.tcl]
