# Block timing view

# Read the libraries of one corner
# Each corner gets a session of its own. With several corners loaded, every
# view would get the slow corner's clock-to-output and hide hold misses at
# the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Read the flow's constraints without driving cells
# Once the block has its tree, the views carry its insertion delay.
set sdc_mode abstract
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
source $::env(ABSTRACT_SDC)

# Read the corner's extraction, extract the routed block, or estimate the
# wires of a placed one
# extract_parasitics fills the database but not the timer, so a view written
# after it alone has pin loads only (every driver unannotated, run
# top_grid_feet). The hand-off therefore gives each view sign-off's SPEF of
# its corner (ABSTRACT_SPEF). The views that the top's flow reads are still
# written without it, because the top of release 1.0 was built and signed
# off on them; mending them takes a new top run.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  # Drivers whose nets reach no pin need no parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "abstract: report_parasitic_annotation gave no driver count"
  }
  set loaded 0
  set listing 0
  foreach line [split $annotation \n] {
    if {[string match "Found*unannotated drivers*" $line] && ![string match "*partially*" $line]} {
      set listing 1
    } elseif {[string match "Found*" $line]} {
      set listing 0
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr loaded
      }
    }
  }
  puts "abstract: parasitics read from $::env(ABSTRACT_SPEF), $unannotated drivers unannotated, $loaded of them loaded"
  if {$loaded > 0} {
    error "abstract: $loaded loaded drivers have no parasitics after reading $::env(ABSTRACT_SPEF)"
  }
} elseif {[info exists ::env(ABSTRACT_RCX_RULES)]} {
  extract_parasitics -ext_model_file $::env(ABSTRACT_RCX_RULES)
  puts "abstract: parasitics extracted from the routed block"
} else {
  estimate_parasitics -placement
  puts "abstract: parasitics estimated from the placement"
}
puts "abstract: clock tree [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Write the view
# The model must not carry the clock's source latency, which the top adds.
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_LIB)
puts "abstract: $corner view written to $::env(ABSTRACT_LIB)"
