# Slice spare cells
# The slice's logic stands in the two bank channels and in the band south of
# the banks. Each of the three is tiled at a pitch of at most 140 um, which
# leaves room for legalization within the 110 um that a logic cell may lie
# from a cluster (flow/common/spares.tcl). Clusters keep out of the banks
# and their halo rows. Their flops join the core clock before the tree.

source [file join [file dirname [info script]] .. common spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo 3.78
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] [lmap v [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
      [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {expr {$v / double($dbu)}}]]
  }
}
if {[llength $banks] != 4} {
  error "spares: [llength $banks] banks found, 4 expected"
}
set boxes [lmap entry [lsort -index 0 $banks] {lindex $entry 1}]
lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$v / double($dbu)}}] cx0 cy0 cx1 cy1
set bank_south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set regions [list [list $cx0 $cy0 $cx1 [expr {$bank_south - $halo}]]]
foreach {west east} $boxes {
  lappend regions [list [expr {[lindex $west 2] + $halo}] [expr {$bank_south - $halo}] \
    [expr {[lindex $east 0] - $halo}] $cy1]
}
set keepouts [lmap box $boxes {lassign $box x0 y0 x1 y1; list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
  [expr {$x1 + $halo}] [expr {$y1 + $halo}]}]
spares::insert $regions 140 [[$block findBTerm core_clk] getNet] $keepouts
