# Timing of the paths that the release 1.2 fix changes
#
# Reads one sign-off run of the top (its exported netlist and its extraction
# of one corner) with the slice views and times the functional mode at that
# corner: setup at the slow corner, hold at the fast one. For each pin named
# in ECO_PATHS_PINS it reports the worst path through it, and for each port
# in ECO_PATHS_PORTS the worst path to it. A pin or port that is missing, or
# that has no path, fails the run.
#
# Environment: ECO_PATHS_RUN (sign-off output folder), ECO_PATHS_CORNER (slow
# or fast), ECO_PATHS_LIBS (Liberty files of that corner), ECO_PATHS_PINS,
# ECO_PATHS_PORTS, ECO_PATHS_SDC.

proc fail {message} {
  puts "eco_paths: FAIL $message"
  exit 1
}

foreach name {ECO_PATHS_RUN ECO_PATHS_CORNER ECO_PATHS_LIBS ECO_PATHS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run $::env(ECO_PATHS_RUN)
set corner $::env(ECO_PATHS_CORNER)
set extraction [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set netlist $run/layout/final.v
set spef $run/parasitics/$extraction.spef
foreach file [concat $::env(ECO_PATHS_LIBS) [list $netlist $spef $::env(ECO_PATHS_SDC)]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

foreach library $::env(ECO_PATHS_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design pua_top
read_spef $spef
set ::clock_tree_built 1
source $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]

set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
puts "eco_paths: $run, $corner corner, $kind"
puts [format "%-32s %9s  %s" through slack_ns "startpoint -> endpoint"]
set rows 0
proc row {label paths} {
  if {[llength $paths] == 0} {
    fail "no path through $label"
  }
  set path [lindex $paths 0]
  set start [[[$path path] start_path] pin]
  puts [format "%-32s %9.3f  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
    [get_full_name $start] [get_full_name [$path pin]]]
  incr ::rows
}
foreach name [expr {[info exists ::env(ECO_PATHS_PINS)] ? $::env(ECO_PATHS_PINS) : ""}] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no pin $name in $netlist"
  }
  row $name [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
}
foreach name [expr {[info exists ::env(ECO_PATHS_PORTS)] ? $::env(ECO_PATHS_PORTS) : ""}] {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "no port $name"
  }
  row $name [find_timing_paths -to $port -path_delay $check -group_path_count 1]
}
if {$rows == 0} {
  fail "no pin or port to time"
}
puts "eco_paths: PASS, $rows paths timed"
