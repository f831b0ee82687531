#!/usr/bin/env tclsh
# Flop delays and cell stubs for a gate-level run

proc fail {message} {
  puts "gate_cells: FAIL $message"
  exit 1
}

if {[llength $argv] < 5} {
  puts "usage: gate_cells.tcl WORK CELL_MODEL SRAM_DIR ROOTS NETLIST ..."
  puts "ROOTS is a list of scope and module pairs, for example {bist_gate_tb.dut.u_slice0 pua_slice}"
  exit 2
}
lassign $argv work cell_model sram_dir roots
set netlists [lrange $argv 4 end]

# Clock-to-Q delay of every flop
# A zero-delay flop clocked a few deltas earlier than its neighbour, behind a
# clock buffer or gate, changes Q before the neighbour samples it in Icarus.
set q_delay_ns 0.1

# Watch one flop in this many for its delay
set watch_step 16

# Physical-only cells that may lack a model
set physical_pattern {fill|decap|tap|antenna|filler}

# Read the ports of the cell models
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set cell_ports [dict create]
foreach {- name ports} [regexp -all -inline {\ymodule\s+(\w+)\s*\(([^)]*)\)} [read_text $cell_model]] {
  dict set cell_ports $name [lmap port [split $ports ,] {string trim $port}]
}
puts "gate_cells: [dict size $cell_ports] cell models"

# Read the instances of every netlist module
set instances [dict create]
foreach path $netlists {
  puts "gate_cells: reading $path"
  set text [read_text $path]
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\(\*.*?\*\)} $text {} text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^endmodule\s*(.*)$} $statement - statement]} {
      set module ""
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\\\S+|\w+)} $statement - module]} {
      regsub {^\\} $module {} module
      if {[dict exists $instances $module]} {
        fail "module $module is defined twice"
      }
      dict set instances $module {}
      continue
    }
    if {[regexp {^(input|output|inout|wire|reg|assign|supply0|supply1|tri|parameter|localparam)\y} $statement]} {
      continue
    }
    if {$module eq ""} {
      fail "cannot read '[string range $statement 0 80]' outside a module in $path"
    }
    if {![regexp {^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement - cell name connections]} {
      fail "cannot read '[string range $statement 0 80]' in module $module of $path"
    }
    regsub {^\\} $cell {} cell
    regsub {^\\} $name {} name
    set pins [regexp -all -inline {\.(\w+)\s*\(} $connections]
    dict lappend instances $module [list $cell $name [lmap {- pin} $pins {set pin}]]
  }
}
puts "gate_cells: [dict size $instances] modules in the netlists"

# Sort the cells into modules, kit cells, macros and stubs
set stub_pins [dict create]
set macros {}
dict for {module entries} $instances {
  foreach entry $entries {
    lassign $entry cell name pins
    if {[dict exists $instances $cell] || [dict exists $cell_ports $cell]} {
      continue
    }
    if {[file exists $sram_dir/$cell.v]} {
      lappend macros $sram_dir/$cell.v
    } elseif {[regexp -nocase $physical_pattern $cell]} {
      foreach pin $pins {
        dict set stub_pins $cell $pin 1
      }
      if {![dict exists $stub_pins $cell]} {
        dict set stub_pins $cell {}
      }
    } else {
      fail "no model for cell $cell of $name in module $module"
    }
  }
}

# Write empty modules for physical cells without a model
set stubs [open $work/gate_stubs.v w]
puts $stubs "// Physical-only cells"
dict for {cell pins} $stub_pins {
  set names [dict keys $pins]
  puts $stubs "module $cell ([join $names {, }]);"
  foreach pin $names {
    puts $stubs "  input $pin;"
  }
  puts $stubs "endmodule"
  puts "gate_cells: stub for $cell"
}
close $stubs

set file [open $work/gate_macros.txt w]
puts -nonewline $file [join [lsort -unique $macros] \n]
close $file
foreach path [lsort -unique $macros] {
  puts "gate_cells: macro model $path"
}

# Annotate each flop in its own scope
# Icarus splits SDF instance paths at every dot, even an escaped one, and
# ignores a wildcard instance, so every flop gets an annotation call.
proc scope_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc is_flop {cell} {
  return [regexp {^sg13g2_s?df\w+$} $cell]
}

set delay_files [dict create]
proc delay_file {cell} {
  global delay_files cell_ports work q_delay_ns
  if {![dict exists $delay_files $cell]} {
    set paths ""
    foreach output {Q Q_N} {
      if {$output in [dict get $cell_ports $cell]} {
        append paths " (IOPATH (posedge CLK) $output ($q_delay_ns) ($q_delay_ns))"
      }
    }
    set path $work/delay_$cell.sdf
    set sdf [open $path w]
    puts $sdf "(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (TIMESCALE 1ns)"
    puts $sdf "  (CELL (CELLTYPE \"$cell\") (INSTANCE)\n    (DELAY (ABSOLUTE$paths))))"
    close $sdf
    dict set delay_files $cell $path
  }
  return [dict get $delay_files $cell]
}

set flops {}
set counts [dict create]
proc walk {module scope} {
  global instances flops counts
  foreach entry [dict get $instances $module] {
    lassign $entry cell name
    set path "$scope.[scope_name $name]"
    if {[dict exists $instances $cell]} {
      walk $cell $path
    } elseif {[is_flop $cell]} {
      lappend flops [list $cell $path]
      dict incr counts $cell
    }
  }
}

foreach {scope module} $roots {
  if {![dict exists $instances $module]} {
    fail "no module $module in the netlists"
  }
  set before [llength $flops]
  walk $module $scope
  puts "gate_cells: $scope is $module with [expr {[llength $flops] - $before}] flops"
}
if {[llength $flops] == 0} {
  fail "no flops found under the roots"
}
dict for {cell count} $counts {
  puts "gate_cells: $count $cell flops get a clock-to-Q delay of $q_delay_ns ns"
}

# Write the annotation calls and a watch on every sixteenth flop
# A Q change in the time step of its own clock edge means that the delay
# did not take, so the run counts those changes and the delayed ones.
set calls {}
set watches {}
set index 0
foreach flop $flops {
  lassign $flop cell path
  lappend calls "    \$sdf_annotate(\"[delay_file $cell]\", $path);"
  if {$index % $watch_step == 0} {
    set slot [expr {[llength $watches] / 2}]
    lappend watches "  always @(posedge $path.CLK) clock_edge($slot);" "  always @($path.Q) output_change($slot);"
  }
  incr index
}
set watched [expr {[llength $watches] / 2}]

# The tasks are automatic because Icarus hands every caller of a static task
# the argument of the first call made in the same time step.
set file [open $work/gate_delays.v w]
puts $file "`timescale 1ns/1ps
// Flop delays

module gate_delays;

  real    edge_time \[0:[expr {$watched - 1}]\];
  real    change_time \[0:[expr {$watched - 1}]\];
  integer at_edge;
  integer delayed;
  integer changes;

  task automatic clock_edge(input integer slot);
    begin
      if (change_time\[slot\] == \$realtime)
        at_edge = at_edge + 1;
      edge_time\[slot\] = \$realtime;
    end
  endtask

  task automatic output_change(input integer slot);
    begin
      changes = changes + 1;
      if (edge_time\[slot\] == \$realtime)
        at_edge = at_edge + 1;
      else if (\$realtime - edge_time\[slot\] > [format %.3f [expr {$q_delay_ns / 2}]] && \$realtime - edge_time\[slot\] < [format %.3f [expr {$q_delay_ns * 1.5}]])
        delayed = delayed + 1;
      change_time\[slot\] = \$realtime;
    end
  endtask

  integer index;
  initial begin
    at_edge = 0;
    delayed = 0;
    changes = 0;
    for (index = 0; index < $watched; index = index + 1) begin
      edge_time\[index\] = -1.0;
      change_time\[index\] = -1.0;
    end
[join $calls \n]
  end

[join $watches \n]

  final
    \$display(\"gate_delays: $watched flops watched, %0d output changes, %0d of them $q_delay_ns ns after the clock, %0d at the clock edge\", changes, delayed, at_edge);

endmodule"
close $file
puts "gate_cells: [llength $flops] flops annotated, $watched of them watched"
