# Slice pin placement

source [file join [file dirname [info script]] .. common columns.tcl]

# List the ports from west to east
# The drain pins sit at the outer end of the south edge, and the clock and the
# intake at the inner end, next to the vertical channel once the slice is
# placed R0. Bits of a bus run west to east in ascending order.
set port_order {
  beat_valid beat_last beat_credit beat_data
  hdr_valid hdr_credit hdr_data
  die_req die_grant die_grant_id
  bist_start bist_answer bist_refused bist_done bist_fail
  idle ecc_corrected ecc_uncorrectable
  cfg_idle_limit cfg_hard_limit cfg_inject_en cfg_inject_double cfg_inject_bit
  test_mode scan_en scan_in scan_out
  hold_ages in_credit in_valid in_desc
  core_rst_n core_clk
}

# Expand buses into bits from the netlist's ports
set block [ord::get_db_block]
set bits_of [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bits_of $base [list $bit $name]
  } else {
    dict lappend bits_of $name [list 0 $name]
  }
}
set pins {}
foreach port $port_order {
  if {![dict exists $bits_of $port]} {
    error "pins: port $port is not in the netlist"
  }
  foreach entry [lsort -integer -index 0 [dict get $bits_of $port]] {
    lappend pins [lindex $entry 1]
  }
  dict unset bits_of $port
}
if {[dict size $bits_of]} {
  error "pins: ports missing from the order: [dict keys $bits_of]"
}

# Take every column that no supply strap uses or borders
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set free_columns {}
for {set column 0} {[columns::x $column] + 0.5 < $die_width} {incr column} {
  if {![columns::is_reserved $column]} {
    lappend free_columns $column
  }
}
set pin_count [llength $pins]
set free_count [llength $free_columns]
if {$pin_count > $free_count} {
  error "pins: $pin_count pins for $free_count free columns"
}
puts "pins: $pin_count pins on $free_count free columns of the south edge"

# Spread the pins over the whole edge on Metal4
# place_pin snaps the centre to the nearest Metal4 track, at most 0.24 um
# away, so a 0.5 um wide pin still covers its column centre.
set index 0
foreach pin $pins {
  set column [lindex $free_columns [expr {round($index * ($free_count - 1.0) / ($pin_count - 1))}]]
  place_pin -pin_name $pin -layer Metal4 -location [list [columns::x $column] 0] \
    -pin_size {0.5 1.0} -force_to_die_boundary
  incr index
}
