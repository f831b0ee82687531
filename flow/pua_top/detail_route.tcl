# Top detailed routing set-up

# Give the trunks their double-width rule again
source [file join [file dirname [info script]] trunks.tcl]
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "detail route: the clock_trunk rule is missing"
}
set trunks [trunk_nets]
foreach net $trunks {
  $net setNonDefaultRule $rule
}
puts "detail route: [llength $trunks] trunk nets on the double-width rule"
