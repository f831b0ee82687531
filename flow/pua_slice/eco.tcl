# Slice timing ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Report slack and electrical misses
proc report_eco {when} {
  puts "slice eco: $when: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns\
    (TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]),\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Read sign-off's extraction of the routed slice, one file a corner
proc read_signoff_parasitics {} {
  foreach {corner spef} $::env(ECO_SPEF) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Read the routed slice of the base flow
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_DB)
log_cmd source $::env(LAYER_PARASITICS_FILE)
read_signoff_parasitics

# Read the slice's own constraints against the built tree
set ::clock_tree_built 1
log_cmd source $::env(SLICE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
report_eco "start, sign-off parasitics"
report_checks -path_delay max -group_path_count 8 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Note what repair may change
log_cmd remove_fillers
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Open the global routes for the changed nets
source_step_tcl PRE GLOBAL_ROUTE
log_cmd source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# Estimate only the nets that repair touches
# The estimate replaces every net's parasitics, so sign-off's are read again
# over it. Repair then estimates a net from its global route only once it
# changes the net.
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
read_signoff_parasitics
report_eco "global routes open"

# Repair slew, load and fanout
repair_design_helper
report_eco "after repair_design"

# Repair setup, then hold
set repair_args [list -repair_tns 100 -verbose]
append_env_var repair_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_args
report_eco "after setup repair"
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_args
report_eco "after hold repair"
report_checks -path_delay max -group_path_count 8 -format end -digits 3

# Count new rebuffer cells
set rebuffers 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [string match *rebuffer* [$inst getName]]} {
    incr rebuffers
  }
}
puts "slice eco: $rebuffers rebuffer cells added"

# Lock every cell that repair left as it was
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "slice eco: [llength $locked] unchanged cells locked"

# Legalize the new and resized cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells that moved, were added or removed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
puts "slice eco: $added cells added, $removed removed, $resized resized, $moved moved"

# Remove the wires of nets whose pins changed or moved
# Repair has already removed the wires of the nets that it split or resized
# the driver of. Legalization moves cells without doing so.
set changed 0
set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "slice eco: $changed nets changed, the wires of $cleared of them removed here"

# List the signal nets in a detailed router's violation report
# The report names each violation's sources as net:NAME; supply nets are
# special and keep their wires.
proc violating_nets {report} {
  if {![file exists $report]} {
    error "slice eco: no violation report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "slice eco: $report names net $name, which the slice does not have"
    }
    if {![$net isSpecial]} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}

# Route the nets in the base route's violations again
# The base flow's detailed router can leave a wire short to a supply stripe
# that none of its repair passes clears (run slice_spares: 7 shorts of one
# wire on Metal5). Those nets' wires go, and they are routed anew with the
# changed ones.
set base_violations [violating_nets $::env(ECO_START_DRC)]
foreach name $base_violations {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slice eco: [llength $base_violations] nets in the base route's violations, their wires removed: $base_violations"

# Route the changed nets globally
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
report_eco "global-route estimate of the changed nets"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Detailed routing arguments of the flow
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set_thread_count $::env(ECO_ROUTE_CORES)

# Route, clearing the nets that the router refuses
# The router stops on a kept wire that it reads as diagonal (DRT-1010) and on
# a pin that it finds no access to (DRT-1231), even on nets that repair left
# alone. Those nets' wires are removed and routing starts again.
proc route_eco {args} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 5} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      # The count of the router's last pass
      set counts [regexp -all -inline {Number of violations = (\d+)} $text]
      if {$counts eq {}} {
        error "slice eco: detailed routing gave no violation count"
      }
      return [lindex $counts end]
    }
    set nets {}
    foreach line [split $text "\n"] {
      if {![regexp {DRT-(1010|1231)} $line]} {
        continue
      }
      if {[regexp { on net (\S+)} $line -> name]} {
        lappend nets $name
      } elseif {[regexp { for (\S+)/([^/\s(.]+)} $line -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          lappend nets [[[$inst findITerm $pin_name] getNet] getName]
        }
      }
    }
    set nets [lsort -unique $nets]
    if {$nets eq {}} {
      error "slice eco: detailed routing failed: $message"
    }
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "slice eco: routing round $round stopped on [llength $nets] nets, their wires removed: $nets"
  }
  error "slice eco: detailed routing still stopped after five rounds"
}

# Route, then route the nets of any violation that the router leaves again
# Each round opens the global routes, removes those nets' wires, routes them
# globally and detailed-routes the slice.
proc route_clean {args} {
  set block [ord::get_db_block]
  set count [route_eco {*}$args]
  for {set round 1} {$round <= 3} {incr round} {
    if {$count == 0} {
      return
    }
    set nets [violating_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
    if {$nets eq {}} {
      puts "slice eco: $count violations name no signal net"
      return
    }
    puts "slice eco: violation round $round, wires of [llength $nets] nets removed: $nets"
    global_route -start_incremental
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set count [route_eco {*}$args]
  }
  if {$count > 0} {
    puts "slice eco: $count violations remain after three rounds, on\
      [join [violating_nets $::env(REPORTS_DIR)/5_route_drc.rpt] {, }]"
  }
}
route_clean {*}$route_args

# Repair antennas on the new wires
if {[check_antennas]} {
  for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    repair_antennas
    route_clean {*}$route_args
    if {![check_antennas]} {
      break
    }
  }
}

# Put diodes on the banks' inputs whose own metal the check leaves out
# The bank's LEF gives up to 70 of the limit of 200 inside the macro, which
# the check above does not count (run slice_antenna_macros: bank 3's
# A_ADDR[5] at 184 outside and 255 under the kit's deck). The diodes are
# legalized with every other cell locked, and their nets routed anew.
source [file join [file dirname [info script]] .. common macro_pin_diodes.tcl]
set macro_pins [macro_pin_diodes::find $::env(ADDITIONAL_LEFS)]
if {$macro_pins ne {}} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set added [macro_pin_diodes::protect $macro_pins]
  global_connect
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  puts "slice eco: $added diodes on bank inputs"
  route_clean {*}$route_args
  if {[macro_pin_diodes::find $::env(ADDITIONAL_LEFS)] ne {}} {
    error "slice eco: bank inputs still reach the antenna limit after their diodes"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "slice eco: the design has unrouted nets"
}
set_thread_count $::env(NUM_CORES)

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area

# Write the routed slice for the finish stage
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
