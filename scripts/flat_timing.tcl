# Flat timing of the top and its slices

set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set corner [expr {[info exists env(FLAT_TIMING_CORNER)] ? $env(FLAT_TIMING_CORNER) : "?"}]
set mode [expr {[info exists env(FLAT_TIMING_MODE)] ? $env(FLAT_TIMING_MODE) : "?"}]
array set result {setup_wns - setup_tns - hold_wns - hold_tns -}
set failures {}

proc finish {verdict} {
  global corner mode result started
  puts "flat_timing: [expr {[clock seconds] - $started}] s"
  puts "flat_timing $corner $mode: $verdict setup WNS $result(setup_wns) TNS $result(setup_tns)\
    hold WNS $result(hold_wns) TNS $result(hold_tns)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  finish FAIL
}

# Run a step, failing on a Tcl error or on any warning that it prints
proc step {label body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    fail "$label: $message"
  }
  set warnings [regexp -all -line {^(Warning|Error)} $output]
  if {$warnings} {
    fail "$label: $warnings warnings or errors"
  }
}

proc require_file {label path} {
  if {$path eq ""} {
    fail "$label is not set"
  }
  if {![file isfile $path]} {
    fail "$label: no file $path"
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc format_time {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# Check the corner and the mode
if {$corner ni {slow fast}} {
  fail "FLAT_TIMING_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift}} {
  fail "FLAT_TIMING_MODE must be func or shift, not '$mode'"
}
puts "flat_timing: $corner corner, $mode mode"

# Collect the libraries of the corner
foreach name {FLOW_HOME PDK_ROOT} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set cell_libs $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $cell_libs/sg13g2_stdcell_$cell_view.lib \
  $sram_libs/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_view.lib \
  $sram_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_view.lib]

# Collect the netlists, the parasitics and the constraints
# Paths are made absolute because the constraints are read from the root.
proc input_path {name {default ""}} {
  set path [setting $name $default]
  if {$path ne "" && [file pathtype $path] eq "relative"} {
    set path [file join [pwd] $path]
  }
  return $path
}
set top_netlist [input_path TOP_NETLIST]
set slice_netlist [input_path SLICE_NETLIST]
set sdc [input_path FLAT_TIMING_SDC $root/constraints/pua_top_$mode.sdc]
set no_parasitics [expr {[setting FLAT_TIMING_NO_SPEF 0] eq "1"}]
set ideal_clocks [expr {[setting FLAT_TIMING_IDEAL_CLOCKS 0] eq "1"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach library $libraries {
  require_file "liberty" $library
}
require_file "TOP_NETLIST" $top_netlist
require_file "SLICE_NETLIST" $slice_netlist
require_file "constraints" $sdc
if {$no_parasitics} {
  puts "flat_timing: FLAT_TIMING_NO_SPEF is set, so this run has no parasitics and is not a sign-off result"
  lappend failures "no parasitics: not a sign-off result"
} else {
  set top_spef [input_path TOP_SPEF_$corner]
  set slice_spef [input_path SLICE_SPEF_$corner]
  require_file "TOP_SPEF_$corner" $top_spef
  require_file "SLICE_SPEF_$corner" $slice_spef
}
if {$ideal_clocks && !$no_parasitics} {
  fail "FLAT_TIMING_IDEAL_CLOCKS serves development without parasitics only"
}
puts "flat_timing: top $top_netlist"
puts "flat_timing: slice $slice_netlist"
puts "flat_timing: constraints $sdc"

# Read the libraries and both netlists
foreach library $libraries {
  step "read_liberty [file tail $library]" {
    read_liberty $library
  }
}
step "read_verilog top" {
  read_verilog $top_netlist
}
step "read_verilog slice" {
  read_verilog $slice_netlist
}

# Link without black boxes
# A missing module or cell becomes a black box by default, and a port that
# the slice lacks is only a warning, so both fail here.
step "link pua_top" {
  if {![link_design -no_black_boxes pua_top]} {
    error "link failed"
  }
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {$instance eq "" || [get_property $instance ref_name] ne "pua_slice"} {
    fail "link: no pua_slice instance $slice"
  }
  if {![get_property $instance is_hierarchical]} {
    fail "link: $slice is a leaf cell, not the slice netlist"
  }
}

# Count the cells of each level
set leaf_names {}
foreach instance [sta::network_leaf_instances] {
  lappend leaf_names [get_full_name $instance]
}
set slice_cells 0
foreach slice $slices {
  set count [llength [lsearch -all -glob $leaf_names $slice/*]]
  puts "flat_timing: $slice holds $count cells"
  if {$count == 0} {
    fail "link: $slice is empty"
  }
  incr slice_cells $count
}
puts "flat_timing: the top holds [expr {[llength $leaf_names] - $slice_cells}] cells of its own"

# Read the parasitics of the top and of each slice
# The names are read with the SPEF's own divider, and the SPEFs are read
# again after the constraints because the timer keeps the reduced net
# models made for the SDC's arrival queries.
proc spef_divider {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set divider /
  for {set line 0} {$line < 100 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $channel
  return $divider
}

proc read_parasitics {} {
  global no_parasitics top_spef slice_spef slices
  if {$no_parasitics} {
    return
  }
  set reads [list {} $top_spef]
  foreach slice $slices {
    lappend reads $slice $slice_spef
  }
  foreach {path spef} $reads {
    set label "read_spef [expr {$path eq {} ? {top} : $path}]"
    puts "flat_timing: $label"
    sta::set_path_divider [spef_divider $spef]
    set options [expr {$path eq {} ? {} : [list -path $path]}]
    step $label {
      read_spef {*}$options $spef
    }
    sta::set_path_divider /
  }
}
read_parasitics

# Read the constraints of the mode
# The SDC propagates the clocks and counts port budgets from the registers'
# mean clock arrival once clock_tree_built is set. The 5% derates on cells
# and nets come from the SDC itself, which sign-off requires. The slice's own
# SDC is not read, because its constraints sit on ports that are inner pins
# here.
set ::clock_tree_built [expr {!$ideal_clocks}]
cd $root
step "read_sdc" {
  source $sdc
}
if {!$ideal_clocks} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "flat_timing: port budgets of $clock count from $pin"
  }
}
if {$ideal_clocks} {
  puts "flat_timing: clocks are ideal"
  lappend failures "ideal clocks"
}
read_parasitics

# Count the nets without parasitics
# OpenSTA lists every driver whose net has no parasitics, unloaded ones too
# (unused input ports, for example), which no SPEF carries. Those are left
# out. A name that can't be found again counts as a loaded net.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return -1
    }
    set pin [sta::get_port_pin $port]
  }
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

if {!$no_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no driver counts"
  }
  set loaded {}
  set unloaded 0
  set listing unannotated
  foreach line [split $annotation \n] {
    if {[string match "Found*partially*" $line]} {
      set listing partial
    } elseif {$listing eq "unannotated" && [regexp {^\s+(\S+)} $line -> name]} {
      if {[load_count $name] == 0} {
        incr unloaded
      } else {
        lappend loaded $name
      }
    }
  }
  if {[llength $loaded] + $unloaded != $unannotated} {
    fail "report_parasitic_annotation listed [expr {[llength $loaded] + $unloaded}] of $unannotated unannotated drivers"
  }
  puts "flat_timing: [llength $loaded] loaded and $unloaded unloaded nets without parasitics,\
    $partial partially annotated"
  foreach name [lrange $loaded 0 19] {
    puts "flat_timing: no parasitics on the net of $name"
  }
  if {$partial} {
    puts [string range $annotation [string first "Found $partial partially" $annotation] end]
  }
  if {[llength $loaded] + $partial > 0} {
    lappend failures "[expr {[llength $loaded] + $partial}] loaded nets without full parasitics"
  }
}

# Report the worst paths of each group
set path_count [setting FLAT_TIMING_PATHS 5]
foreach {side label} {max setup min hold} {
  puts "flat_timing: worst $label endpoints, $path_count a group"
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -format end
  puts "flat_timing: worst $label path of each group"
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 3
}

# Summarize setup and hold
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  set result(${label}_wns) [format_time [expr {min($worst, 0.0)}]]
  set result(${label}_tns) [format_time $total]
  puts "flat_timing: $label worst slack [format_time $worst], $violations violating endpoints"
  if {$worst < 0} {
    lappend failures "negative $label slack [format_time $worst] at $violations endpoints"
  }
}

# Report the path classes that the hand-off views check compares
source $root/scripts/path_classes.tcl
set top_launch [top_register_pins clock]
set top_capture [top_register_pins data]
set slice_inputs [get_pins -of_objects [get_cells $slices] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells $slices] -filter "direction == output"]
report_path_class flat_timing internal [list -from $top_launch -to $top_capture]
report_path_class flat_timing out_of_slices [list -through $slice_outputs -to $top_capture]
report_path_class flat_timing into_slices [list -from $top_launch -through $slice_inputs]

foreach failure $failures {
  puts "flat_timing: FAIL $failure"
}
finish [expr {[llength $failures] ? "FAIL" : "PASS"}]
