# Top pin placement

# Expand a bus into its bits
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# List a drain lane's pins
proc drain_lane {lane} {
  return [list dr${lane}_valid dr${lane}_ready dr${lane}_last {*}[bus_bits dr${lane}_data 128]]
}

# List the ports from west to east
# The order is the one given to the neighbours in the integration notes.
set pins [concat [drain_lane 0] [drain_lane 1]]
foreach lane {0 1 2 3} {
  lappend pins in${lane}_valid in${lane}_ready {*}[bus_bits in${lane}_desc 64]
}
lappend pins cr_valid {*}[bus_bits cr_dies 32]
lappend pins core_clk core_rst_n ring_clk ring_rst_n
lappend pins ring_in_valid {*}[bus_bits ring_in_data 16]
lappend pins ring_out_valid {*}[bus_bits ring_out_data 16]
lappend pins test_mode scan_en {*}[bus_bits scan_in 21] {*}[bus_bits scan_out 21]
lappend pins {*}[drain_lane 2] {*}[drain_lane 3]

# Check the list against the netlist
set block [ord::get_db_block]
set missing {}
foreach pin $pins {
  if {[$block findBTerm $pin] eq "NULL"} {
    lappend missing $pin
  }
}
if {[llength $missing] || [llength $pins] != [llength [$block getBTerms]]} {
  error "pin list and netlist differ: [llength $pins] listed, [llength [$block getBTerms]] ports, missing [lrange $missing 0 9]"
}

# Spread the pins evenly along the south edge on Metal4 tracks
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set pitch [expr {double([$core dx]) / $dbu / [llength $pins]}]
set track 0.48
puts "pins: [llength $pins] on the south edge, [format %.2f $pitch] um apart"
set index 0
foreach pin $pins {
  set x [expr {$track * round(($west + ($index + 0.5) * $pitch) / $track)}]
  place_pin -pin_name $pin -layer Metal4 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  incr index
}
