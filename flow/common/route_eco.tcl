# Timing ECO on the routed block, then a new route
#
# Reads the routed block of the base flow, extracts it, and repairs slew,
# load, setup and hold on those parasitics, which global-route estimates
# miss: they read +0.000 ns on the slice where extraction read -0.947 ns,
# with 2-input gates driving 160 to 190 fF of routed wire (run
# slice_layer_rc). The changed cells are legalized, every signal wire is
# removed and the block is routed globally again, so that the flow's
# detailed routing (FLOW_VARIANT eco) routes it whole. Routing only the
# changed nets again failed twice: detailed routing read the banks' own
# access wires back as diagonal (DRT-1010), and with those nets routed
# afresh its first pass ran to 84,026 violations (run slice_layer_rc).
#
# Each corner reads the typical extraction with its capacitance scaled as
# sign-off scales its corners (the C_UNIT of its slow and fast parasitics,
# ECO_CORNER_C_UNITS), so that repair sees the loads that sign-off times.
#
# Environment: ECO_SOURCE_DIR (the base results), RESULTS_DIR (the eco
# variant's), ECO_RCX_RULES, ECO_CORNER_C_UNITS, ECO_SETUP_MARGIN,
# ECO_HOLD_MARGIN, ECO_SDC_EXTRA (constraints read after the flow's), and
# the flow's settings.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt

# Read the routed block from the base flow's results
set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(ECO_SOURCE_DIR)
load_design 5_2_route.odb 5_route.sdc
set ::env(RESULTS_DIR) $eco_results
if {[env_var_exists_and_non_empty ECO_SDC_EXTRA]} {
  log_cmd read_sdc $::env(ECO_SDC_EXTRA)
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_read_parasitics {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  set typical $::env(RESULTS_DIR)/eco_${tag}_typ.spef
  write_spef $typical
  set stream [open $typical]
  set text [read $stream]
  close $stream
  foreach {corner scale} $::env(ECO_CORNER_C_UNITS) {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "route eco: no '*C_UNIT 1 PF' line in $typical"
    }
    set path $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    set stream [open $path w]
    puts -nonewline $stream $scaled
    close $stream
    read_spef -corner $corner $path
  }
}

proc eco_report {when} {
  puts "route eco: $when: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns\
    (TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]),\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

file mkdir $::env(RESULTS_DIR)
eco_read_parasitics before
eco_report "extracted, before repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Repair on the extracted parasitics
# Setup is repaired with a margin against the new route's scatter.
repair_design_helper
eco_report "after repair_design"
set eco_args [list -repair_tns 100 -verbose]
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$eco_args
eco_report "after setup repair"
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$eco_args
eco_report "after hold repair"

# Legalize the new and resized cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
check_placement -verbose

# Remove every signal wire and route the block globally again
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "route eco: wires of $removed nets removed"
source_step_tcl PRE GLOBAL_ROUTE
set pin_args ""
append_env_var pin_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$pin_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
eco_report "global-route estimate after the new global route"

orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
