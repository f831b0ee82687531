# Top timing on the slice's hand-off views

set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set corner [expr {[info exists env(VIEWS_CORNER)] ? $env(VIEWS_CORNER) : "?"}]
set mode [expr {[info exists env(VIEWS_MODE)] ? $env(VIEWS_MODE) : "?"}]
array set result {setup_wns - setup_tns - hold_wns - hold_tns -}
set failures {}

proc finish {verdict} {
  global corner mode result started
  puts "handoff_views: [expr {[clock seconds] - $started}] s"
  puts "handoff_views $corner $mode: $verdict setup WNS $result(setup_wns) TNS $result(setup_tns)\
    hold WNS $result(hold_wns) TNS $result(hold_tns)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc fail {message} {
  puts "handoff_views: FAIL $message"
  finish FAIL
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return $default
}

proc require_file {label path} {
  if {![file isfile $path]} {
    fail "$label: no file $path"
  }
}

proc format_time {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# Read a Liberty file's nominal voltage and temperature
proc nominal_conditions {path} {
  set channel [open $path]
  set text [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([-0-9.eE]+)} $text -> voltage]
      || ![regexp {nom_temperature\s*:\s*([-0-9.eE]+)} $text -> temperature]} {
    return {}
  }
  return [list [expr {double($voltage)}] [expr {double($temperature)}]]
}

# Check the corner and the mode
if {$corner ni {slow fast}} {
  fail "VIEWS_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift}} {
  fail "VIEWS_MODE must be func or shift, not '$mode'"
}
puts "handoff_views: $corner corner, $mode mode"

# Collect the kit's views of the corner
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists env($name)]} {
    fail "$name is not set"
  }
}
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_lib $platform/lib/sg13g2_stdcell_$cell_view.lib
set sram_lib $sram_views/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_view.lib
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $sram_views/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]

# Collect the hand-off files
# The slice comes as its abstract LEF and Liberty alone, as the chip team
# reads it.
set handoff [setting HANDOFF_DIR $root/build/handoff]
set slice_lef [setting VIEWS_SLICE_LEF $handoff/pua_slice/pua_slice.lef]
set slice_lib [setting VIEWS_SLICE_LIB $handoff/pua_slice/pua_slice_$corner.lib]
set top_netlist $handoff/pua_top/pua_top.v
set top_spef $handoff/pua_top/pua_top_$corner.spef
set sdc $handoff/pua_top/pua_top_$mode.sdc
foreach {label path} [list liberty $cell_lib liberty $sram_lib "slice LEF" $slice_lef "slice Liberty" $slice_lib \
    netlist $top_netlist SPEF $top_spef constraints $sdc] {
  require_file $label $path
}
foreach lef $lefs {
  require_file LEF $lef
}
puts "handoff_views: slice views $slice_lef, $slice_lib"
puts "handoff_views: top $top_netlist, $top_spef, $sdc"

# Check that the slice view is of this corner
set expected [nominal_conditions $cell_lib]
set found [nominal_conditions $slice_lib]
if {$found eq ""} {
  fail "[file tail $slice_lib] states no nominal voltage and temperature"
}
if {$found ne $expected} {
  fail "[file tail $slice_lib] is for [lindex $found 0] V and [lindex $found 1] C, the $corner corner is\
    [lindex $expected 0] V and [lindex $expected 1] C"
}
puts "handoff_views: [file tail $slice_lib] is for [lindex $found 0] V and [lindex $found 1] C"

# Read the views and link the top
foreach lef [concat $lefs [list $slice_lef]] {
  read_lef $lef
}
foreach lib [list $cell_lib $sram_lib $slice_lib] {
  read_liberty $lib
}
read_verilog $top_netlist
if {[catch {link_design pua_top} message]} {
  fail "link_design: $message"
}

# Check each slice instance against both views
# A pin that the Liberty view lacks would leave its net untimed without an
# error, so every pin of the LEF macro must have a Liberty port of the same
# direction, and the Liberty cell no port beyond the LEF's.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster pua_slice]
if {$master eq "NULL"} {
  fail "the LEF holds no macro pua_slice"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_cell [get_lib_cells -quiet */pua_slice]
if {[llength $lib_cell] != 1} {
  fail "the slice Liberty holds [llength $lib_cell] cells named pua_slice"
}

# Take the Liberty view's bits and scalar pins, and leave out its buses and supplies
set lib_ports {}
foreach port [get_lib_pins -of_objects $lib_cell] {
  dict set lib_ports [get_property $port name] [get_property $port direction]
}
set buses {}
foreach name [dict keys $lib_ports] {
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict set buses $bus 1
  }
}
set lib_pins {}
dict for {name direction} $lib_ports {
  if {$name ni $supplies && ![dict exists $buses $name]} {
    dict set lib_pins $name $direction
  }
}
set mismatches {}
dict for {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    lappend mismatches "$name is in the LEF and not in the Liberty view"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    lappend mismatches "$name is $direction in the LEF and [dict get $lib_pins $name] in the Liberty view"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $lef_pins $name]} {
    lappend mismatches "$name is in the Liberty view and not in the LEF"
  }
}
foreach mismatch [lrange $mismatches 0 9] {
  puts "handoff_views: pin $mismatch"
}
if {[llength $mismatches]} {
  fail "[llength $mismatches] slice pins differ between the LEF and the Liberty view"
}
puts "handoff_views: the LEF and the Liberty view agree on [dict size $lef_pins] slice pins"
foreach slice $slices {
  set instance [$block findInst $slice]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne "pua_slice"} {
    fail "link: no pua_slice instance $slice"
  }
  set open 0
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open} {
    fail "$slice has $open signal pins on no net"
  }
}
puts "handoff_views: [llength $slices] slices linked to the abstract, every signal pin on a net"

# Read the parasitics and the constraints
# The SPEF is read again after the constraints, as in flat timing, because
# the timer keeps the reduced net models made for the arrival queries.
read_spef $top_spef
set ::clock_tree_built 1
cd $root
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "handoff_views: port budgets of $clock count from $pin"
  }
}
read_spef $top_spef

# Count the loaded nets without parasitics
# OpenSTA lists every driver whose net has no parasitics, unloaded ones such
# as unused input ports too, which no SPEF carries. Those are left out.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set pins [$pin connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no driver counts"
}
set loaded {}
set listing unannotated
foreach line [split $annotation \n] {
  if {[string match "Found*partially*" $line]} {
    set listing partial
  } elseif {$listing eq "unannotated" && [regexp {^\s+(\S+)} $line -> name] && [has_load $name]} {
    lappend loaded $name
  }
}
puts "handoff_views: [llength $loaded] loaded nets of $unannotated drivers without parasitics, $partial partially annotated"
foreach name [lrange $loaded 0 9] {
  puts "handoff_views: no parasitics on the net of $name"
}
if {[llength $loaded] + $partial > 0} {
  lappend failures "[expr {[llength $loaded] + $partial}] loaded nets without full parasitics"
}

# Summarize setup and hold
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  set result(${label}_wns) [format_time [expr {min($worst, 0.0)}]]
  set result(${label}_tns) [format_time [sta::total_negative_slack -$side]]
  puts "handoff_views: $label worst slack [format_time $worst], $violations violating endpoints"
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 3

# Report the clock arrival at each slice's clock pin
# It is read from the expanded clock path of a path that the slice launches,
# late and early, derates included.
foreach slice $slices {
  set output [lindex [get_pins $slice/* -filter "direction == output"] 0]
  set arrivals {}
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -through $output -path_delay $side -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    if {[regexp -line "^\\s*\\S+\\s+(\\S+)\\s+\\^\\s+$slice/core_clk " $text -> arrival]} {
      lappend arrivals $arrival
    } else {
      lappend arrivals none
    }
  }
  puts "handoff_views: core_clk reaches $slice/core_clk at [lindex $arrivals 0] ns late, [lindex $arrivals 1] ns early"
}

# Report the path classes that flat timing also reports
source $root/scripts/path_classes.tcl
set top_launch [top_register_pins clock]
set top_capture [top_register_pins data]
set slice_inputs [get_pins -of_objects [get_cells $slices] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells $slices] -filter "direction == output"]
sta::redirect_string_begin
report_path_class handoff_views internal [list -from $top_launch -to $top_capture]
report_path_class handoff_views out_of_slices [list -through $slice_outputs -to $top_capture]
report_path_class handoff_views into_slices [list -from $top_launch -to $slice_inputs]
set classes [sta::redirect_string_end]
puts -nonewline $classes

# Compare each class with flat timing of the same corner and mode
# The views lump the slice's clock tree into each arc, so they get no credit
# for the clock path that the top and the slice share, and a slice output
# reads up to CLASS_TOLERANCE worse than flat timing. A view that reads
# better than flat timing by more than that, or worse by more than twice it,
# is not a faithful view.
set tolerance [expr {[info exists env(CLASS_TOLERANCE)] ? $env(CLASS_TOLERANCE) : 0.1}]
set flat_log [setting FLAT_TIMING_WORK $root/build/flat_timing]/${corner}_$mode.log
if {![file isfile $flat_log]} {
  lappend failures "no flat timing log $flat_log"
} else {
  set channel [open $flat_log]
  set flat_text [read $channel]
  close $channel
  foreach line [split $classes \n] {
    if {![regexp {^handoff_views class (\S+) (\S+) worst (\S+) total (\S+) failing (\S+)$} $line \
        -> class label worst total failing]} {
      continue
    }
    if {![regexp -line "^flat_timing class $class $label worst (\\S+) total (\\S+) failing (\\S+)$" $flat_text \
        -> flat_worst flat_total flat_failing]} {
      lappend failures "$flat_log has no $class $label figures"
      continue
    }
    if {$worst eq "none" || $flat_worst eq "none"} {
      set verdict ok
      if {$worst ne $flat_worst} {
        set verdict off
        lappend failures "$class $label: views find paths $worst, flat timing $flat_worst"
      }
      puts "handoff_views: compare $class $label views $worst $total $failing flat $flat_worst $flat_total $flat_failing\
        difference - $verdict"
      continue
    }
    set difference [expr {$worst - $flat_worst}]
    set verdict ok
    if {$difference > $tolerance || $difference < -2 * $tolerance} {
      set verdict off
      lappend failures "$class $label: views $worst ns against flat $flat_worst ns"
    }
    puts "handoff_views: compare $class $label views $worst $total $failing flat $flat_worst $flat_total $flat_failing\
      difference [format %.3f $difference] $verdict"
  }
}

foreach failure $failures {
  puts "handoff_views: FAIL $failure"
}
finish [expr {[llength $failures] ? "FAIL" : "PASS"}]
