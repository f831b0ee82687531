#!/usr/bin/env tclsh
# SRAM read-data bit stuck at 0

if {[llength $argv] < 2} {
  puts "usage: bist_stuck_bit.tcl NETLIST CASE_NETLIST \[BIT\]"
  exit 2
}
lassign $argv netlist case_netlist bit
if {$bit eq ""} {
  set bit 5
}

set file [open $netlist]
set text [read $file]
close $file

# Find the first SRAM instance and its read-data connection
if {![regexp -indices {(RM_IHPSG13_1P_(\d+)x(\d+)\w*)\s+(\\\S+|\w+)\s*\(} $text found cell_range - width_range name_range]} {
  puts "case: FAIL no SRAM instance in $netlist"
  exit 1
}
set cell [string range $text {*}$cell_range]
set width [string range $text {*}$width_range]
set name [string trimleft [string range $text {*}$name_range] \\]
set instance_start [lindex $found 0]
regexp {.*\ymodule\s+\\?([^\s(]+)} [string range $text 0 $instance_start] - module
set pin [string first ".A_DOUT" $text $instance_start]
set open [string first "(" $text $pin]
set depth 0
for {set position $open} {$position < [string length $text]} {incr position} {
  switch -- [string index $text $position] {
    "(" {incr depth}
    ")" {incr depth -1}
  }
  if {$depth == 0} {
    break
  }
}
if {$pin < 0 || $depth != 0 || $pin > [string first ";" $text $instance_start]} {
  puts "case: FAIL no A_DOUT connection on $name"
  exit 1
}
set read_data [string range $text $open+1 $position-1]

# Take the macro output on a new bus and pass it on with one bit at 0
set mask [expr {((1 << $width) - 1) & ~(1 << $bit)}]
set patch "wire \[[expr {$width - 1}]:0\] case_stuck_dout;\n  assign $read_data = case_stuck_dout & $width'h[format %x $mask];\n  "
set text [string replace $text $open+1 $position-1 case_stuck_dout]
set text [string range $text 0 $instance_start-1]$patch[string range $text $instance_start end]

set file [open $case_netlist w]
puts -nonewline $file $text
close $file
puts "case: A_DOUT\[$bit\] of $cell $name in $module stuck at 0, written to $case_netlist"
