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
# top_grid_feet). A view of the routed block therefore reads sign-off's
# SPEF of its corner (ABSTRACT_SPEF).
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

# Carry the block's on-chip variation into its check arcs
# write_timing_model leaves the timing derates out of every arc: a view
# written with them and one written without were byte-identical. The top
# derates a view's delay arcs again, but not its setup and hold arcs, so
# each check arc lacked the derates of the block's own clock and data paths,
# and setup into the slices read 0.127 ns better than flat timing at the
# slow corner (run handoff_views). With ABSTRACT_OCV=1, each input's
# worst path to a register is timed with the derates and without them; the
# difference of slack, which is the derates' share inside the block, is added
# to every setup and recovery value of the input's arcs (for max paths) and
# to every hold and removal value (for min paths).
proc abstract_worst_slack {port side} {
  # Paths to output ports are delay arcs, which the top derates itself
  foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 50 \
      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $end] >= 0} {
      return [get_property $path slack]
    }
  }
  return ""
}

proc abstract_shift_values {line delta} {
  if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    error "abstract: unreadable values line: $line"
  }
  set shifted {}
  foreach number [split $numbers ,] {
    lappend shifted [format %.5f [expr {[string trim $number] + $delta}]]
  }
  return "$head[join $shifted {, }]$tail"
}

if {[info exists ::env(ABSTRACT_OCV)] && $::env(ABSTRACT_OCV) eq "1"} {
  set ports [all_inputs -no_clocks]
  foreach state {derated plain} {
    if {$state eq "plain"} {
      unset_timing_derate
    }
    foreach port $ports {
      set name [get_full_name $port]
      foreach side {max min} {
        set slack($state,$name,$side) [abstract_worst_slack $port $side]
      }
    }
  }
  set channel [open $::env(ABSTRACT_LIB)]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set pin ""
  set side ""
  set shifted_pins {}
  set worst(max) 0.0
  set worst(min) 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set side ""
    } elseif {[regexp {timing_type\s*:\s*(setup|recovery)_} $line]} {
      set side max
    } elseif {[regexp {timing_type\s*:\s*(hold|removal)_} $line]} {
      set side min
    } elseif {[regexp {timing_type\s*:} $line]} {
      set side ""
    } elseif {$side ne "" && [regexp {^\s*values\(} $line]} {
      set on $slack(derated,$pin,$side)
      set off $slack(plain,$pin,$side)
      if {$on eq "" || $off eq ""} {
        error "abstract: $pin has a check arc but no $side path to a register"
      }
      set delta [expr {$off - $on}]
      set line [abstract_shift_values $line $delta]
      if {$delta > $worst($side)} {
        set worst($side) $delta
      }
      if {[lsearch -exact $shifted_pins $pin] < 0} {
        lappend shifted_pins $pin
      }
    }
    lappend out $line
  }
  set channel [open $::env(ABSTRACT_LIB) w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "abstract: derates added to the check arcs of [llength $shifted_pins] inputs,\
    setup by up to [format %.3f $worst(max)] ns, hold by up to [format %.3f $worst(min)] ns"
}
