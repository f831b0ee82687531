# Lane moved to the next column

read_db $::env(CHECK_DB)
source flow/pua_top/lane_wires.tcl
set block [ord::get_db_block]
set name lane_u_slice1_beat_data_5_
if {[info exists ::env(CASE_LANE)]} {
  set name $::env(CASE_LANE)
}
set net [$block findNet $name]
if {$net eq "NULL"} {
  error "case: no lane $name"
}

# Draw the lane again one column east, in the form it had
set column [odb::dbIntProperty_find $net lane_column]
$column setValue [expr {[$column getValue] + 3280}]
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
  lane_wires::draw_ordinary $net [lane_wires::steps $net]
} else {
  $net destroySWires
  lane_wires::draw_special $net [lane_wires::steps $net]
}
puts "case: $name moved one column east to x [expr {[$column getValue] / 1000.0}]"
write_db $::env(CASE_DB)
